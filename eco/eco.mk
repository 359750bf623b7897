# Release 1.2, a functional ECO on the routed database of release 1.1
# The patches in eco/ apply to a copy of the RTL, model, bench and four-state bench under
# build/eco1/src, which the ECO's design file names.

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/fourstate/*.sv))

.PHONY: eco-source eco-function

eco-source: $(ECO_SRC)/patched

# Sign-off's checks of the function on the patched copy, in CI beside release 1.1's
ECO_FUNCTION_CHECKS ?= lock,design,bench,mutants
CI_TARGETS += eco-function

eco-function: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml --only $(ECO_FUNCTION_CHECKS) --out $(BUILD)/signoff/eco1-function

$(ECO_DIR)/stamps/source.inputs: FORCE
	@scripts/stamp.sh $@ $(ECO_BASE_FILES) $(ECO_PATCHES)

$(ECO_SRC)/patched: $(ECO_DIR)/stamps/source.inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl model tb $(ECO_SRC)/
	@cp -r tests/fourstate $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched RTL, as release 1.1 is synthesized
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-synth eco-cones eco-route eco-final

eco-synth: $(ECO_NETLIST)

$(ECO_DIR)/stamps/synth.inputs: $(ECO_SRC)/patched $(GRADE_FILES) FORCE
	@scripts/stamp.sh $@ $(SYNTH_SCRIPT) $(ECO_RTL_FILES) $(SDC_FILES) $(GRADE_FILES) $(STD_LIB) \
	  $(TECH_LEF) $(STD_LEF) "=$(SYNTH_TOOL_VERSION)" "=$(SYNTH_THREADS)"

$(ECO_NETLIST): $(ECO_DIR)/stamps/synth.inputs
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis: $(TOP), release 1.2"
	@if $(SYNTH_ENV) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SOURCES="$(ECO_RTL_FILES)" \
	    $(SYNTHESIZE) > $(ECO_SYNTH_DIR)/synth.log 2>&1; then \
	  grep -m1 ' cells$$' $(ECO_SYNTH_DIR)/cells.rpt; \
	else \
	  tail -n 30 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; \
	fi

# Cones of the changed and new registers
ECO_CONES := $(ECO_DIR)/cones.txt

eco-cones: $(ECO_CONES)

$(ECO_DIR)/stamps/cones.inputs: $(ECO_NETLIST) $(NETLIST) FORCE
	@scripts/stamp.sh $@ $(ECO_NETLIST) $(NETLIST) eco/cones.py eco/changed_registers.txt

$(ECO_CONES): $(ECO_DIR)/stamps/cones.inputs
	python3 eco/cones.py --base $(NETLIST) --patched $(ECO_NETLIST) --changed eco/changed_registers.txt --out $@

# Layout
# The ECO reads release 1.1's final database and writes its own stages, then the repair stage
# writes the final database and views as release 1.1's last stage does.
# Release 1.1's folder is named on its own, since the views and checks below run make again with
# FLOW_DIR set to the ECO's folder.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_BASE_DIR := $(BUILD)/flow
ECO_FLOW_ENV = $(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) BASE_FLOW_DIR=$(ECO_BASE_DIR) ECO_CONES=$(ECO_CONES)

eco-route: $(ECO_FLOW_DIR)/eco_route.odb
eco-final: $(ECO_FLOW_DIR)/final.odb

$(ECO_DIR)/stamps/eco_route.inputs: $(ECO_BASE_DIR)/finish.odb $(ECO_BASE_DIR)/scan_chains.txt $(ECO_CONES) FORCE
	@scripts/stamp.sh $@ eco/floor_eco.tcl $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.slow.spef \
	  $(ECO_BASE_DIR)/final.fast.spef $(ECO_BASE_DIR)/scan_chains.txt $(ECO_CONES) scripts/clock_nets.tcl \
	  $(FLOW_COMMON) "=$(LAYOUT_TOOL_VERSION)"

$(ECO_DIR)/stamps/eco_final.inputs: $(ECO_FLOW_DIR)/eco_route.odb $(ECO_BASE_DIR)/final.def FORCE
	@scripts/stamp.sh $@ eco/floor_repair.tcl $(ECO_FLOW_DIR)/eco_route.odb $(ECO_BASE_DIR)/final.def \
	  scripts/clock_nets.tcl $(FLOW_COMMON) "=$(LAYOUT_TOOL_VERSION)"

$(ECO_FLOW_DIR)/eco_route.odb: $(ECO_DIR)/stamps/eco_route.inputs
	@mkdir -p $(ECO_FLOW_DIR)/logs
	@echo "layout: release 1.2 ECO"
	@if $(ECO_FLOW_ENV) $(LAYOUT) eco/floor_eco.tcl > $(ECO_FLOW_DIR)/logs/eco_route.log 2>&1; then :; \
	else tail -n 30 $(ECO_FLOW_DIR)/logs/eco_route.log; rm -f $@; exit 1; fi

$(ECO_FLOW_DIR)/final.odb: $(ECO_DIR)/stamps/eco_final.inputs
	@echo "layout: release 1.2 repair and final views"
	@if $(ECO_FLOW_ENV) $(LAYOUT) eco/floor_repair.tcl > $(ECO_FLOW_DIR)/logs/eco_repair.log 2>&1; then :; \
	else tail -n 30 $(ECO_FLOW_DIR)/logs/eco_repair.log; rm -f $@; exit 1; fi

# Release 1.1's rules make the views, checks and hand-off of release 1.2 in the ECO's folders. There
# every stage database of release 1.1's flow is taken as made (-o), so make never runs one of its
# stages on the ECO's layout, and finish.odb, the mark of the last stage, is the ECO's final database.
$(ECO_FLOW_DIR)/finish.odb: $(ECO_FLOW_DIR)/final.odb
	ln -f $< $@

ECO_STAGES := floorplan tapcell pdn scan_swap global_place scan_stitch detail_place cts global_route \
  detail_route eco finish final eco_route
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
  CHECKS_DIR=$(ECO_DIR)/checks $(foreach stage,$(ECO_STAGES),-o $(ECO_FLOW_DIR)/$(stage).odb)

.PHONY: eco-views eco-own-checks eco-clock-checks eco-check-floorplan eco-scan-shift eco-fourstate \
  eco-handoff eco-signoff

eco-views: $(ECO_FLOW_DIR)/finish.odb
	$(ECO_MAKE) views

eco-own-checks: $(ECO_FLOW_DIR)/finish.odb
	$(ECO_MAKE) own-checks CLOCK_DIR=$(ECO_DIR)/clock/flow

# Clock checks on the parasitics of the ECO's sign-off run
eco-clock-checks:
	$(ECO_MAKE) check-clock-slew clock-report CLOCK_SIGNOFF_DIR=$(BUILD)/signoff/$(TOP)_eco1 \
	  CLOCK_DIR=$(ECO_DIR)/clock/signoff

# The floorplan check reads release 1.1's floorplan with the ECO's routed layout as the placement.
eco-check-floorplan: $(ECO_FLOW_DIR)/final.def $(ECO_BASE_DIR)/scan_swap.def
	$(CHECK_ENV) PLACED_DEF=$(ECO_FLOW_DIR)/final.def $(OPENROAD) scripts/check_floorplan.tcl

eco-scan-shift: $(ECO_FLOW_DIR)/finish.odb
	$(ECO_MAKE) scan-shift SCAN_STAGE=$(ECO_FLOW_DIR)/final.odb SCAN_DESIGN=$(ECO_FLOW_DIR)/final.def \
	  SCAN_CHAINS=$(ECO_FLOW_DIR)/scan_chains.txt

eco-fourstate: $(ECO_SRC)/patched $(ECO_FLOW_DIR)/finish.odb
	tools/fourstate.sh -r $(ECO_SRC)/rtl -b $(ECO_SRC)/tests/fourstate/fourstate_tb.sv -w $(ECO_DIR)/checks/fourstate/rtl
	tools/fourstate.sh -n $(ECO_FLOW_DIR)/final.v -b $(ECO_SRC)/tests/fourstate/fourstate_tb.sv -w $(ECO_DIR)/checks/fourstate/netlist

eco-handoff: $(ECO_FLOW_DIR)/finish.odb
	$(ECO_MAKE) handoff-views

.PHONY: handoff eco-picture
handoff: eco-handoff

# The README's picture is the routed layout of the release
eco-picture: $(ECO_FLOW_DIR)/finish.odb
	$(ECO_MAKE) picture-routed

# Sign-off of release 1.2, then our checks of its layout
eco-signoff: eco-views eco-check-except
	$(SIGNOFF) run signoff/$(TOP)_eco1.toml
	$(MAKE) eco-own-checks eco-clock-checks eco-check-floorplan eco-scan-shift eco-fourstate

# The frozen check's exceptions must be exactly the cells that the ECO stage removed.
.PHONY: eco-check-except
eco-check-except: $(ECO_FLOW_DIR)/eco_route.odb
	python3 eco/check_except.py --config signoff/$(TOP)_eco1.toml --report $(ECO_FLOW_DIR)/reports/eco_cells.txt
