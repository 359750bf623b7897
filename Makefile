# Asansol-EPI build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:

include tools/tools.mk

TOP := asansol_epi
BUILD := build
GRADE_DIR := $(BUILD)/grade
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
GRADE_STAMPS := $(GRADE_DIR)/stamps
SYNTH_STAMPS := $(SYNTH_DIR)/stamps
FLOW_STAMPS := $(FLOW_DIR)/stamps

# Kit
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO := sky130_sram_2kbyte_1rw1r_32x512_8
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
STD_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
STD_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TYP_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
STD_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(KIT_SRAM)/gds/$(MACRO).gds

# Graded views of the SRAM and the derate fragment
GRADE_FILES := $(GRADE_DIR)/grade.sdc $(GRADE_DIR)/$(MACRO).lef $(GRADE_DIR)/$(MACRO)_TT_1p8V_25C.lib
SRAM_LEF := $(GRADE_DIR)/$(MACRO).lef
SRAM_LIB := $(GRADE_DIR)/$(MACRO)_TT_1p8V_25C.lib

# Design
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
$(if $(RTL_FILES),,$(error design.json lists no RTL files))
SDC := constraints/func.sdc
# Read by synthesis after the mode's constraints
SYNTH_MARGIN_SDC := constraints/synthesis.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc))
NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNCHRONIZERS := $(SYNTH_DIR)/synchronizers.txt

.PHONY: all grade synth floorplan tapcell pdn spare-cells scan-swap global-place scan-stitch place \
  cts global-route route eco final gds lef liberty netlist spef sdc views \
  trunk-report check-met5 check-clock-slew measure-outline measure-floorplan own-checks signoff \
  check-floorplan early function picture picture-routed ci clean-synth clean-flow FORCE
FORCE:

all: place

include bench/bench.mk
-include tools/sim.mk
-include tools/equiv.mk
-include scripts/checks.mk
include scripts/clock_checks.mk
-include tests/formal/formal.mk
include tests/late_sync/late_sync.mk

# Stages and their stamps
# Each stage depends on a stamp of its inputs' hashes (scripts/stamp.sh), so it is remade when their
# content changes, not their dates.

# Grade
grade: $(GRADE_FILES)

# The stamp sits with the grade files, so that a synthesis or layout in a folder of its own reads
# them without making them again.
$(GRADE_STAMPS)/grade.inputs: FORCE
	@scripts/stamp.sh $@ scripts/grade.tcl $(KIT_SRAM)/lib/$(MACRO)_TT_1p8V_25C.lib $(KIT_SRAM)/lef/$(MACRO).lef

$(GRADE_FILES) &: $(GRADE_STAMPS)/grade.inputs
	$(TCLSH) scripts/grade.tcl -out $(GRADE_DIR)

# Synthesis
synth: $(NETLIST)

SYNTH_ENV = DESIGN_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
  STD_LIB=$(STD_LIB) SRAM_LIB=$(SRAM_LIB) TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) \
  SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC="$(SDC) $(SYNTH_MARGIN_SDC)" SDC_HELPER_DIR="$(GRADE_DIR) /opt/signoff"

$(SYNTH_STAMPS)/synth.inputs: $(GRADE_FILES) FORCE
	@scripts/stamp.sh $@ $(SYNTH_SCRIPT) $(RTL_FILES) $(SDC_FILES) $(GRADE_FILES) $(STD_LIB) \
	  $(TECH_LEF) $(STD_LEF) "=$(SYNTH_TOOL_VERSION)" "=$(SYNTH_THREADS)" "=$(RTL_FILES)"

$(NETLIST) $(SYNCHRONIZERS) &: $(SYNTH_STAMPS)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(TOP)"
	@start=$$(date +%s); \
	if $(SYNTH_ENV) $(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1; then \
	  echo "synth $$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/synth.time; \
	  grep -m1 ' cells$$' $(SYNTH_DIR)/cells.rpt; \
	else \
	  tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $(NETLIST) $(SYNCHRONIZERS); exit 1; \
	fi

# Layout
# Each stage reads the database of the one before it, so a stage can be run again on its own.
FLOW_COMMON := flow/load.tcl flow/settings.tcl $(SDC_FILES) $(GRADE_FILES) $(STD_LIB) $(FAST_LIB) \
  $(TECH_LEF) $(STD_LEF) $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/make_tracks.tcl $(LAYOUT_HOOKS)

FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) \
  STD_LIB=$(STD_LIB) FAST_LIB=$(FAST_LIB) SRAM_LIB=$(SRAM_LIB) SDC=$(SDC) NETLIST=$(NETLIST) \
  SYNCHRONIZERS=$(SYNCHRONIZERS) FLOW_DIR=$(FLOW_DIR) LAYOUT_HOOKS=$(LAYOUT_HOOKS)

floorplan_input := $(NETLIST) $(SYNCHRONIZERS)
tapcell_input := $(FLOW_DIR)/floorplan.odb
pdn_input := $(FLOW_DIR)/tapcell.odb
spare_cells_input := $(FLOW_DIR)/pdn.odb
scan_swap_input := $(FLOW_DIR)/spare_cells.odb $(SYNCHRONIZERS)
global_place_input := $(FLOW_DIR)/scan_swap.odb
scan_stitch_input := $(FLOW_DIR)/global_place.odb
detail_place_input := $(FLOW_DIR)/scan_stitch.odb
cts_input := $(FLOW_DIR)/detail_place.odb flow/clock_plan.tcl
global_route_input := $(FLOW_DIR)/cts.odb
detail_route_input := $(FLOW_DIR)/global_route.odb
eco_input := $(FLOW_DIR)/detail_route.odb scripts/clock_nets.tcl
finish_input := $(FLOW_DIR)/eco.odb

floorplan: $(FLOW_DIR)/floorplan.odb
tapcell: $(FLOW_DIR)/tapcell.odb
pdn: $(FLOW_DIR)/pdn.odb
spare-cells: $(FLOW_DIR)/spare_cells.odb
scan-swap: $(FLOW_DIR)/scan_swap.odb
global-place: $(FLOW_DIR)/global_place.odb
scan-stitch: $(FLOW_DIR)/scan_stitch.odb
place: $(FLOW_DIR)/detail_place.odb
cts: $(FLOW_DIR)/cts.odb
global-route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/detail_route.odb
eco: $(FLOW_DIR)/eco.odb
final: $(FLOW_DIR)/finish.odb

# The stamps are named here, so that make builds a missing one through the rule below even in the
# middle of a chain of stages whose databases are already there.
FLOW_STAGES := floorplan tapcell pdn spare_cells scan_swap global_place scan_stitch detail_place cts \
  global_route detail_route eco finish
$(foreach stage,$(FLOW_STAGES),$(FLOW_STAMPS)/$(stage).inputs):

$(FLOW_STAMPS)/%.inputs: $$($$*_input) FORCE
	@scripts/stamp.sh $@ flow/$*.tcl $($*_input) $(FLOW_COMMON) "=$(LAYOUT_TOOL_VERSION)"

$(FLOW_DIR)/%.odb: $(FLOW_STAMPS)/%.inputs
	@mkdir -p $(FLOW_DIR)/logs
	@echo "layout: $*"
	@start=$$(date +%s); \
	if $(FLOW_ENV) $(LAYOUT) flow/$*.tcl > $(FLOW_DIR)/logs/$*.log 2>&1; then \
	  echo "$* $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/logs/$*.time; \
	else \
	  tail -n 30 $(FLOW_DIR)/logs/$*.log; rm -f $@; exit 1; \
	fi

# Files that the stages write beside their databases
# The last stage saves its database as final.odb and leaves finish.odb as its mark for make.
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;
$(FLOW_DIR)/%.slow.spef $(FLOW_DIR)/%.fast.spef: $(FLOW_DIR)/%.odb ;
$(FLOW_DIR)/scan_chains.txt: $(FLOW_DIR)/scan_stitch.odb ;
FINAL_FILES := $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.sdc \
  $(FLOW_DIR)/final.slow.spef $(FLOW_DIR)/final.typ.spef $(FLOW_DIR)/final.fast.spef
$(FINAL_FILES): $(FLOW_DIR)/finish.odb ;

# Hand-off views
VIEWS_DIR := $(FLOW_DIR)/views
GDS_FILE := $(FLOW_DIR)/final.gds
LEF_FILE := $(VIEWS_DIR)/$(TOP).lef
LIBERTY_FILES := $(VIEWS_DIR)/$(TOP)_slow.lib $(VIEWS_DIR)/$(TOP)_typ.lib $(VIEWS_DIR)/$(TOP)_fast.lib
VIEW_SDC_DIR := $(VIEWS_DIR)/sdc

gds: $(GDS_FILE)
lef: $(LEF_FILE)
liberty: $(LIBERTY_FILES)
netlist: $(FLOW_DIR)/final.v
spef: $(FLOW_DIR)/final.slow.spef $(FLOW_DIR)/final.typ.spef $(FLOW_DIR)/final.fast.spef
sdc: $(FLOW_DIR)/final.sdc
views: gds lef liberty netlist spef sdc

# The GDS takes the technology's reader settings from the platform's .lyt, in place, with the LEF
# files given by full path.
$(GDS_FILE): $(FLOW_DIR)/final.def scripts/gds.py $(STD_GDS) $(SRAM_GDS)
	$(KLAYOUT) -r scripts/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$@ \
	  -rd technology=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lef_files="$(abspath $(TECH_LEF) $(STD_LEF) $(SRAM_LEF))" \
	  -rd cell_gds="$(STD_GDS) $(SRAM_GDS)" > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@tail -n 1 $(FLOW_DIR)/logs/gds.log

$(LEF_FILE): $(FLOW_DIR)/finish.odb flow/abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	$(FLOW_ENV) VIEW_LEF=$@ $(LAYOUT) flow/abstract.tcl > $(FLOW_DIR)/logs/abstract.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/abstract.log; rm -f $@; exit 1; }

# The timing views come from a copy of the constraints without set_driving_cell, which would count
# the slow library's driver into every arc. The copy keeps the path to the grade files.
$(VIEW_SDC_DIR)/constraints/func.sdc: $(SDC_FILES)
	@rm -rf $(VIEW_SDC_DIR)
	@mkdir -p $(VIEW_SDC_DIR)/constraints $(VIEW_SDC_DIR)/build
	@for file in $(SDC_FILES); do grep -v '^set_driving_cell' $$file > $(VIEW_SDC_DIR)/$$file; done
	@ln -s $(abspath $(GRADE_DIR)) $(VIEW_SDC_DIR)/build/grade

# One run for each corner, with that corner's library alone
$(VIEWS_DIR)/$(TOP)_%.lib: $(FLOW_DIR)/finish.odb $(FLOW_DIR)/final.%.spef $(VIEW_SDC_DIR)/constraints/func.sdc \
    flow/timing_model.tcl
	$(FLOW_ENV) STD_LIB=$(if $(filter fast,$*),$(FAST_LIB),$(if $(filter typ,$*),$(TYP_LIB),$(STD_LIB))) SDC=$(VIEW_SDC_DIR)/constraints/func.sdc \
	  VIEW_CORNER=$* VIEW_SPEF=$(FLOW_DIR)/final.$*.spef VIEW_LIB=$@ \
	  $(LAYOUT) flow/timing_model.tcl > $(FLOW_DIR)/logs/timing_model_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/timing_model_$*.log; rm -f $@; exit 1; }

# Checks and pictures
CHECK_ENV = TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) SYNCHRONIZERS=$(SYNCHRONIZERS) \
  FLOORPLAN_DEF=$(FLOW_DIR)/scan_swap.def PLACED_DEF=$(FLOW_DIR)/detail_place.def

check-floorplan: $(FLOW_DIR)/scan_swap.def $(FLOW_DIR)/detail_place.def
	$(CHECK_ENV) $(OPENROAD) scripts/check_floorplan.tcl

# Checks of the final layout
OWN_CHECK_ENV = TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF)

trunk-report: $(FLOW_DIR)/final.def
	$(OWN_CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/final.def TRUNK_REPORT=$(FLOW_DIR)/reports/trunks.rpt \
	  $(OPENROAD) scripts/trunk_report.tcl

check-met5: $(FLOW_DIR)/final.def
	$(OWN_CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/final.def $(OPENROAD) scripts/check_met5.tcl

measure-outline: $(FLOW_DIR)/final.def
	$(OWN_CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/final.def $(OPENROAD) scripts/measure_outline.tcl

measure-floorplan: $(FLOW_DIR)/floorplan.def
	$(OWN_CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/floorplan.def $(OPENROAD) scripts/measure_outline.tcl

own-checks: trunk-report check-met5 check-clock-slew measure-outline

# Sign-off: every layout stage again, the whole sign-off, then our checks of the layout and the clock
# checks on the parasitics of that sign-off run
signoff: $(BENCH_READY)
	rm -rf $(FLOW_STAMPS)
	$(MAKE) views
	$(SIGNOFF) run signoff/$(TOP).toml
	$(MAKE) own-checks clock-report handshake-legs CLOCK_SIGNOFF_DIR=$(BUILD)/signoff/$(TOP)
	$(MAKE) check-floorplan fourstate
	$(MAKE) scan-shift SCAN_STAGE=$(FLOW_DIR)/final.odb SCAN_DESIGN=$(FLOW_DIR)/final.def
	$(MAKE) fourstate-netlist CHECKS_NETLIST=$(FLOW_DIR)/final.v

# Early sign-off on the placed layout: constraints in every mode and corner, and the tap rule
early: $(FLOW_DIR)/detail_place.def $(BENCH_READY)
	$(SIGNOFF) run signoff/$(TOP).toml --early $(FLOW_DIR)/detail_place.def --out $(BUILD)/signoff/early

PICTURE_FILE := doc/layout_placed.png

ROUTED_PICTURE_FILE := doc/layout_routed.png

picture-routed: $(FLOW_DIR)/final.def scripts/picture_routed.tcl
	@rm -f $(ROUTED_PICTURE_FILE)
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) PICTURE_DEF=$(FLOW_DIR)/final.def \
	  PICTURE_PNG=$(ROUTED_PICTURE_FILE) $(PICTURE) scripts/picture_routed.tcl
	@test -s $(ROUTED_PICTURE_FILE)

picture: $(FLOW_DIR)/detail_place.def
	@rm -f $(PICTURE_FILE)
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) PICTURE_DEF=$(FLOW_DIR)/detail_place.def \
	  PICTURE_PNG=$(PICTURE_FILE) $(PICTURE) scripts/picture.tcl
	@test -s $(PICTURE_FILE)

# Sign-off checks of the function: lock, design description, testbench and mutants
FUNCTION_CHECKS ?= lock,design,bench,mutants

function: $(BENCH_READY)
	$(SIGNOFF) run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

# Continuous integration
# The included makefiles may add their targets to CI_TARGETS.
CI_TARGETS += function check-floorplan early

ci: $(CI_TARGETS)

clean-synth:
	rm -rf $(SYNTH_DIR)

clean-flow:
	rm -rf $(FLOW_DIR)

-include scripts/handoff.mk
