# Releases 2.1 and 2.2, metal-only changes on the routed database of release 2.0
# The patches in eco/ apply to a copy of the RTL, model, bench and four-state bench under
# build/eco2/src, which the ECO's design file names.

ECO_NAME := $(TOP)_eco2
ECO_DIR := $(BUILD)/eco2
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tests/fourstate/*.sv))

.PHONY: eco-source eco-function eco-sim

eco-source: $(ECO_SRC)/patched

$(ECO_DIR)/stamps/source.inputs: FORCE
	@scripts/stamp.sh $@ $(ECO_BASE_FILES) $(ECO_PATCHES)

$(ECO_SRC)/patched: $(ECO_DIR)/stamps/source.inputs
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl model tb $(ECO_SRC)/
	@cp -r tests/fourstate $(ECO_SRC)/tests/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Sign-off's checks of the function on the patched copy, in CI beside release 2.0's
ECO_FUNCTION_CHECKS ?= lock,design,bench,mutants
CI_TARGETS += eco-function

eco-function: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/$(ECO_NAME).toml --only $(ECO_FUNCTION_CHECKS) --out $(BUILD)/signoff/eco2-function

# The bench's runs on the patched copy
ECO_SIM = $(MAKE) --no-print-directory SIM_DIR=$(ECO_DIR)/tb \
  SIM_RTL="$(addprefix $(ECO_SRC)/,$(RTL_FILES))" \
  SIM_BENCH="$(addprefix $(ECO_SRC)/,model/epi_model.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sky130_fd_sc_hd__sdlclkp_1.sv tb/asansol_epi_tb.sv)" \
  SIM_RUNS="$(ECO_SIM_RUNS)"
ECO_SIM_RUNS ?= $(shell python3 -c 'import json; print(" ".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("eco/design.json"))["bench"]["plusargs"]))')

eco-sim: $(ECO_SRC)/patched
	$(ECO_SIM) sim

# Synthesis of the patched RTL, as release 2.0 is synthesized
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

$(ECO_DIR)/stamps/synth.inputs: $(ECO_SRC)/patched $(GRADE_FILES) FORCE
	@scripts/stamp.sh $@ $(SYNTH_SCRIPT) $(ECO_RTL_FILES) $(SDC_FILES) $(GRADE_FILES) $(STD_LIB) \
	  $(TECH_LEF) $(STD_LEF) "=$(SYNTH_TOOL_VERSION)" "=$(SYNTH_THREADS)"

$(ECO_NETLIST): $(ECO_DIR)/stamps/synth.inputs
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis: $(TOP), release 2.2"
	@if $(SYNTH_ENV) SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_SOURCES="$(ECO_RTL_FILES)" \
	    $(SYNTHESIZE) > $(ECO_SYNTH_DIR)/synth.log 2>&1; then \
	  grep -m1 ' cells$$' $(ECO_SYNTH_DIR)/cells.rpt; \
	else \
	  tail -n 30 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; \
	fi

# Nets of release 2.0 that carry the signals the patch taps, found by simulating both netlists
ECO_NETS := $(ECO_DIR)/nets.txt
ECO_BASE_DIR := $(BUILD)/flow

.PHONY: eco-nets eco-connect eco-route eco-final

eco-nets: $(ECO_NETS)

$(ECO_DIR)/stamps/nets.inputs: $(ECO_NETLIST) $(ECO_BASE_DIR)/finish.odb FORCE
	@scripts/stamp.sh $@ eco/find_nets.py eco/targets.json $(ECO_NETLIST) $(ECO_BASE_DIR)/final.v $(TYP_LIB)

$(ECO_NETS): $(ECO_DIR)/stamps/nets.inputs
	python3 eco/find_nets.py --netlist $(ECO_BASE_DIR)/final.v --reference $(ECO_NETLIST) --liberty $(TYP_LIB) \
	  --targets eco/targets.json --out $@ > $(ECO_DIR)/nets.log || { cat $(ECO_DIR)/nets.log; rm -f $@; exit 1; }
	@grep -E '^[a-z_]+: ' $(ECO_DIR)/nets.log

# Layout
# Release 2.1's change reads release 2.0's final database and release 2.2's reads release 2.1's, so
# release 2.2 is one metal change on release 2.0's base layers. Each change has three stages: the
# first joins the spare cells, the second routes the changed nets with every other wire held, and
# the last reads the joined result and writes the final database and views as release 2.0's last
# stage does. Release 2.1's layout stays in its own folder as the start of release 2.2.
HIT_FLOW_DIR := $(ECO_DIR)/hit
ECO_FLOW_DIR := $(ECO_DIR)/flow
HIT_FLOW_ENV = $(FLOW_ENV) FLOW_DIR=$(HIT_FLOW_DIR) BASE_FLOW_DIR=$(ECO_BASE_DIR) ECO_NETS=$(ECO_NETS) \
  ECO_HOOKS=$(ECO_HOOKS)
ECO_FLOW_ENV = $(FLOW_ENV) FLOW_DIR=$(ECO_FLOW_DIR) BASE_FLOW_DIR=$(HIT_FLOW_DIR) ECO_NETS= \
  ECO_HOOKS=$(ECO_HOOKS)
ECO_STAGE_FILES := eco/spares.tcl eco/settings.tcl $(ECO_HOOKS) $(FLOW_COMMON) flow/clock_plan.tcl

.PHONY: eco-hit eco-connect eco-route eco-final

# Release 2.1: FLOOR_HIT and ID version 3
eco-hit: $(HIT_FLOW_DIR)/final.odb

$(ECO_DIR)/stamps/hit_connect.inputs: $(ECO_BASE_DIR)/finish.odb $(ECO_NETS) FORCE
	@scripts/stamp.sh $@ eco/floor_hit_connect.tcl $(ECO_BASE_DIR)/final.odb $(ECO_BASE_DIR)/final.slow.spef \
	  $(ECO_BASE_DIR)/final.fast.spef $(ECO_NETS) $(ECO_STAGE_FILES) "=$(LAYOUT_TOOL_VERSION)"

$(HIT_FLOW_DIR)/eco_connect.odb: $(ECO_DIR)/stamps/hit_connect.inputs
	@mkdir -p $(HIT_FLOW_DIR)/logs $(HIT_FLOW_DIR)/reports
	@echo "layout: release 2.1 spare cells"
	@if $(HIT_FLOW_ENV) $(LAYOUT) eco/floor_hit_connect.tcl > $(HIT_FLOW_DIR)/logs/eco_connect.log 2>&1; then \
	  tail -n 3 $(HIT_FLOW_DIR)/reports/eco_connect.rpt; \
	else tail -n 30 $(HIT_FLOW_DIR)/logs/eco_connect.log; rm -f $@; exit 1; fi

# Release 2.2: the status sender's wait after a core reset
eco-connect: $(ECO_FLOW_DIR)/eco_connect.odb

$(ECO_DIR)/stamps/eco_connect.inputs: $(HIT_FLOW_DIR)/final.odb FORCE
	@scripts/stamp.sh $@ eco/status_wait_connect.tcl $(HIT_FLOW_DIR)/final.odb $(HIT_FLOW_DIR)/final.slow.spef \
	  $(HIT_FLOW_DIR)/final.fast.spef $(HIT_FLOW_DIR)/changed_nets.txt $(HIT_FLOW_DIR)/used_spares.txt \
	  $(ECO_STAGE_FILES) "=$(LAYOUT_TOOL_VERSION)"

$(ECO_FLOW_DIR)/eco_connect.odb: $(ECO_DIR)/stamps/eco_connect.inputs
	@mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	@echo "layout: release 2.2 spare cells"
	@if $(ECO_FLOW_ENV) $(LAYOUT) eco/status_wait_connect.tcl > $(ECO_FLOW_DIR)/logs/eco_connect.log 2>&1; then \
	  cat $(ECO_FLOW_DIR)/reports/eco_connect.rpt; \
	else tail -n 30 $(ECO_FLOW_DIR)/logs/eco_connect.log; rm -f $@; exit 1; fi

# Routes and final views of either change, in its own folder
ECO_ROUTE_FILES := eco/metal_route.tcl eco/settings.tcl $(ECO_HOOKS) flow/settings.tcl $(TECH_LEF) $(STD_LEF) \
  $(SRAM_LEF) "=$(LAYOUT_TOOL_VERSION)"
ECO_FINAL_FILES := eco/metal_final.tcl eco/settings.tcl $(ECO_HOOKS) $(FLOW_COMMON) "=$(LAYOUT_TOOL_VERSION)"

eco-route: $(ECO_FLOW_DIR)/eco_route.def

$(ECO_DIR)/stamps/%_route.inputs: $(ECO_DIR)/%/eco_connect.odb FORCE
	@scripts/stamp.sh $@ $(ECO_DIR)/$*/eco_connect.def $(ECO_DIR)/$*/changed_nets.txt $(ECO_ROUTE_FILES)

$(ECO_DIR)/%/eco_route.def: $(ECO_DIR)/stamps/%_route.inputs
	@echo "layout: routes of $(ECO_DIR)/$*"
	@if $(FLOW_ENV) FLOW_DIR=$(ECO_DIR)/$* ECO_HOOKS=$(ECO_HOOKS) $(LAYOUT) eco/metal_route.tcl \
	    > $(ECO_DIR)/$*/logs/eco_route.log 2>&1; then \
	  grep -E '^Held nets|^\[INFO DRT-0199\]|violations' $(ECO_DIR)/$*/logs/eco_route.log | tail -n 3; \
	else tail -n 30 $(ECO_DIR)/$*/logs/eco_route.log; rm -f $@; exit 1; fi

$(ECO_DIR)/%/eco_spliced.def: $(ECO_DIR)/%/eco_route.def eco/splice_def.py
	python3 eco/splice_def.py --joined $(ECO_DIR)/$*/eco_connect.def --routed $< \
	  --nets $(ECO_DIR)/$*/changed_nets.txt --out $@

eco-final: $(ECO_FLOW_DIR)/final.odb

$(ECO_DIR)/stamps/%_final.inputs: $(ECO_DIR)/%/eco_spliced.def FORCE
	@scripts/stamp.sh $@ $(ECO_DIR)/$*/eco_spliced.def $(ECO_DIR)/$*/leaves.txt $(ECO_FINAL_FILES)

$(ECO_DIR)/%/final.odb: $(ECO_DIR)/stamps/%_final.inputs
	@echo "layout: final database and views of $(ECO_DIR)/$*"
	@if $(FLOW_ENV) FLOW_DIR=$(ECO_DIR)/$* ECO_HOOKS=$(ECO_HOOKS) $(LAYOUT) eco/metal_final.tcl \
	    > $(ECO_DIR)/$*/logs/eco_final.log 2>&1; then \
	  cat $(ECO_DIR)/$*/reports/leaves.rpt; \
	else tail -n 30 $(ECO_DIR)/$*/logs/eco_final.log; rm -f $@; exit 1; fi

.PRECIOUS: $(ECO_DIR)/%/eco_route.def $(ECO_DIR)/%/eco_spliced.def $(ECO_DIR)/%/final.odb \
  $(ECO_DIR)/stamps/%_route.inputs $(ECO_DIR)/stamps/%_final.inputs

# Views, checks and hand-off of release 2.2
# Release 2.0's rules make them in the ECO's folders. There every stage database of release 2.0's
# flow is taken as made (-o), so make never runs one of its stages on the ECO's layout, and
# finish.odb, the mark of the last stage, is the ECO's final database.
$(ECO_FLOW_DIR)/finish.odb: $(ECO_FLOW_DIR)/final.odb
	ln -f $< $@

ECO_STAGES := floorplan tapcell pdn spare_cells scan_swap global_place scan_stitch detail_place cts \
  global_route detail_route eco finish final
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
  CHECKS_DIR=$(ECO_DIR)/checks $(foreach stage,$(ECO_STAGES),-o $(ECO_FLOW_DIR)/$(stage).odb)

# Release 2.1's GDS, against which the masks of release 2.2 are compared too
HIT_GDS := $(HIT_FLOW_DIR)/final.gds
.PHONY: eco-hit-gds
eco-hit-gds: $(HIT_FLOW_DIR)/final.odb
	@$(MAKE) --no-print-directory FLOW_DIR=$(HIT_FLOW_DIR) $(foreach stage,$(ECO_STAGES),-o $(HIT_FLOW_DIR)/$(stage).odb) \
	  $(HIT_GDS)

.PHONY: eco-views eco-own-checks eco-clock-checks eco-check-floorplan eco-check-spares eco-scan-shift \
  eco-fourstate eco-handoff eco-signoff eco-picture

eco-views: $(ECO_FLOW_DIR)/finish.odb
	$(ECO_MAKE) views

eco-own-checks: $(ECO_FLOW_DIR)/finish.odb
	$(ECO_MAKE) own-checks CLOCK_DIR=$(ECO_DIR)/clock/flow

# Clock checks on the parasitics of the ECO's sign-off run. The local skew at ss, which stays open
# at release 2.0's 0.403 ns against the 0.40 ns target, must not grow with the new spurs.
ECO_SKEW_CEILING := 0.403
eco-clock-checks:
	$(ECO_MAKE) check-clock-slew clock-report CLOCK_SIGNOFF_DIR=$(BUILD)/signoff/$(ECO_NAME) \
	  CLOCK_DIR=$(ECO_DIR)/clock/signoff
	@skew=$$(sed -n 's/^Clock report ss clk:.* local skew \([0-9.]*\) ns.*/\1/p' $(ECO_DIR)/clock/signoff/clock_report.txt); \
	if [ -z "$$skew" ]; then echo "eco-clock-checks: no local skew of clk at ss in the clock report"; exit 1; fi; \
	if awk "BEGIN { exit !($$skew > $(ECO_SKEW_CEILING)) }"; then \
	  echo "FAIL local skew of clk at ss: $$skew ns, over release 2.0's $(ECO_SKEW_CEILING) ns"; exit 1; \
	else echo "PASS local skew of clk at ss: $$skew ns, release 2.0's $(ECO_SKEW_CEILING) ns or less"; fi

# The spare cells that the ECO stage used must be the committed list, which the floorplan check
# then holds the layout to, with release 2.0's floorplan and the ECO's routed layout as the placement.
eco-check-spares: $(ECO_FLOW_DIR)/eco_connect.odb
	@diff -u eco/used_spares.txt $(ECO_FLOW_DIR)/used_spares.txt \
	  && echo "used spares: $$(wc -l < eco/used_spares.txt) cells, as eco/used_spares.txt lists"

eco-check-floorplan: eco-check-spares $(ECO_FLOW_DIR)/final.def $(ECO_BASE_DIR)/scan_swap.def
	$(CHECK_ENV) PLACED_DEF=$(ECO_FLOW_DIR)/final.def USED_SPARES=eco/used_spares.txt \
	  $(OPENROAD) scripts/check_floorplan.tcl

eco-scan-shift: $(ECO_FLOW_DIR)/finish.odb
	$(ECO_MAKE) scan-shift SCAN_STAGE=$(ECO_FLOW_DIR)/final.odb SCAN_DESIGN=$(ECO_FLOW_DIR)/final.def \
	  SCAN_CHAINS=$(ECO_BASE_DIR)/scan_chains.txt

eco-fourstate: $(ECO_SRC)/patched $(ECO_FLOW_DIR)/finish.odb
	tools/fourstate.sh -r $(ECO_SRC)/rtl -b $(ECO_SRC)/tests/fourstate/fourstate_tb.sv -w $(ECO_DIR)/checks/fourstate/rtl
	tools/fourstate.sh -n $(ECO_FLOW_DIR)/final.v -b $(ECO_SRC)/tests/fourstate/fourstate_tb.sv -w $(ECO_DIR)/checks/fourstate/netlist

eco-handoff: $(ECO_FLOW_DIR)/finish.odb
	$(ECO_MAKE) handoff-views

# The README's picture is the routed layout of the release
eco-picture: $(ECO_FLOW_DIR)/finish.odb
	$(ECO_MAKE) picture-routed

# Sign-off of release 2.2, then our checks of its layout
eco-signoff: eco-views
	$(SIGNOFF) run signoff/$(ECO_NAME).toml
	$(MAKE) eco-own-checks eco-clock-checks eco-check-floorplan eco-scan-shift eco-fourstate eco-mask-diff

# Masks of release 2.2 against release 2.0 and against release 2.1: the same cells in the same
# places, the base layers and the layers from via3 up unchanged, and the layers that change listed
ECO_HELD_MASKS := nwell diff tap poly licon1 via3 met4 via4 met5
.PHONY: eco-mask-diff
eco-mask-diff: $(ECO_FLOW_DIR)/final.gds $(GDS_FILE) eco-hit-gds
	@mkdir -p $(ECO_DIR)/checks
	set -o pipefail; BASE_GDS=$(GDS_FILE) CHANGED_GDS=$(ECO_FLOW_DIR)/final.gds HELD="$(ECO_HELD_MASKS)" \
	  python3 scripts/mask_diff.py | tee $(ECO_DIR)/checks/mask_diff.txt
	set -o pipefail; BASE_GDS=$(HIT_GDS) CHANGED_GDS=$(ECO_FLOW_DIR)/final.gds HELD="$(ECO_HELD_MASKS)" \
	  python3 scripts/mask_diff.py | tee $(ECO_DIR)/checks/mask_diff_2.1.txt

# The hand-off set is release 2.2's, in its own folder
handoff: eco-handoff

# Picture of the change for the integration notes: the wiring that differs from release 2.0 and
# the spare cells used
CHANGE_PICTURE_FILE := doc/layout_change.png
.PHONY: eco-change-picture
eco-change-picture: $(ECO_FLOW_DIR)/final.gds $(GDS_FILE) $(ECO_FLOW_DIR)/final.def
	BASE_GDS=$(GDS_FILE) CHANGED_GDS=$(ECO_FLOW_DIR)/final.gds CHANGED_DEF=$(ECO_FLOW_DIR)/final.def \
	  USED_SPARES=eco/used_spares.txt PICTURE_PNG=$(CHANGE_PICTURE_FILE) python3 scripts/picture_change.py
	@test -s $(CHANGE_PICTURE_FILE)
