# Hand-off set for chip integration and the tables of the integration notes, included by the Makefile

$(if $(VIEWS_DIR),,$(error scripts/handoff.mk must be included after the Makefile's hand-off views))

HANDOFF_DIR ?= $(BUILD)/handoff
# Name of the layout run, as the run records give it, for the manifest and the tables
LAYOUT_RUN ?=

.PHONY: handoff handoff-views pin-map scan-table

# Copies of the routed layout and its views
define copy_file
@mkdir -p $(@D)
cp $< $@
endef

$(HANDOFF_DIR)/$(TOP).def: $(FLOW_DIR)/final.def
	$(copy_file)
$(HANDOFF_DIR)/$(TOP).gds: $(GDS_FILE)
	$(copy_file)
$(HANDOFF_DIR)/$(TOP).lef: $(LEF_FILE)
	$(copy_file)
$(HANDOFF_DIR)/$(TOP).v: $(FLOW_DIR)/final.v
	$(copy_file)
$(HANDOFF_DIR)/grade.tcl: scripts/grade.tcl
	$(copy_file)
$(HANDOFF_DIR)/grade.sdc: $(GRADE_DIR)/grade.sdc
	$(copy_file)

# One Liberty view and one set of parasitics for each corner
HANDOFF_CORNERS := slow typ fast
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP).$(corner).spef)

$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/$(TOP)_%.lib: $(VIEWS_DIR)/$(TOP)_%.lib
	$(copy_file)
$(HANDOFF_SPEF): $(HANDOFF_DIR)/$(TOP).%.spef: $(FLOW_DIR)/final.%.spef
	$(copy_file)

HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/,$(TOP).def $(TOP).gds $(TOP).lef $(TOP).v grade.tcl grade.sdc) \
  $(HANDOFF_LIBERTY) $(HANDOFF_SPEF)

# Mode constraints
# The mode files source the shared ones, the grade fragment and sign-off's SDC procs for the port
# budgets, so each mode is read on the final layout as the flow reads it and written out whole.
MODE_SDC_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP).,func.sdc shift.sdc)

$(MODE_SDC_FILES): $(HANDOFF_DIR)/$(TOP).%.sdc: $(FLOW_DIR)/finish.odb $(SDC_FILES) $(GRADE_FILES) \
    scripts/mode_sdc.tcl
	@mkdir -p $(@D) $(FLOW_DIR)/logs
	$(FLOW_ENV) SDC=constraints/$*.sdc MODE_SDC=$@ $(LAYOUT) scripts/mode_sdc.tcl \
	  > $(FLOW_DIR)/logs/mode_sdc_$*.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/mode_sdc_$*.log; rm -f $@; exit 1; }
	@grep -q '^create_clock' $@ || { echo "$@ holds no clock"; rm -f $@; exit 1; }

# Trunk report
# The report fails while trunk segments are off the trunk layers or width. Its listing and
# summary are still handed off, with the exit status as the summary's last line, and the handoff
# target fails on it after the set is complete.
$(HANDOFF_DIR)/trunks.rpt $(HANDOFF_DIR)/trunks.summary &: $(FLOW_DIR)/final.def scripts/trunk_report.tcl \
    scripts/clock_nets.tcl
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $(FLOW_DIR)/reports/trunks.rpt $(HANDOFF_DIR)/trunks.rpt
	@status=0; \
	$(MAKE) -s --no-print-directory -f Makefile trunk-report > $(HANDOFF_DIR)/trunks.summary 2>&1 || status=$$?; \
	echo "exit status $$status" >> $(HANDOFF_DIR)/trunks.summary; \
	grep -E '^(Trunk|FAIL)' $(HANDOFF_DIR)/trunks.summary || true
	cp $(FLOW_DIR)/reports/trunks.rpt $(HANDOFF_DIR)/trunks.rpt

HANDOFF_FILES := $(HANDOFF_COPIES) $(MODE_SDC_FILES) $(HANDOFF_DIR)/trunks.rpt $(HANDOFF_DIR)/trunks.summary

$(HANDOFF_DIR)/MANIFEST.sha256: $(HANDOFF_FILES)
	@{ echo "# $(TOP) hand-off, layout $(or $(LAYOUT_RUN),not named), repository at $$(git describe --always --dirty)"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)); } > $@.part
	@mv $@.part $@

handoff: handoff-views

handoff-views: $(HANDOFF_DIR)/MANIFEST.sha256
	@cd $(HANDOFF_DIR) && sha256sum --quiet -c MANIFEST.sha256
	@echo "handoff: $(words $(HANDOFF_FILES)) files and MANIFEST.sha256 in $(HANDOFF_DIR)"
	@status=$$(sed -n 's/^exit status //p' $(HANDOFF_DIR)/trunks.summary); \
	if [ "$$status" != 0 ]; then \
	  echo "handoff: the trunk report fails (exit status $$status), see $(HANDOFF_DIR)/trunks.summary"; \
	  exit 1; \
	fi

# Tables of the integration notes
# The tables are committed with the documents, so the run that made the layout must be named.
PIN_MAP_FILE := doc/pin_map.inc
SCAN_TABLE_FILE := doc/scan_chains.inc
NAME_THE_RUN = @test -n "$(LAYOUT_RUN)" || { echo "$@: name the layout run, as in LAYOUT_RUN='route-4 (2149da8)'"; exit 1; }

pin-map: $(FLOW_DIR)/final.def scripts/pin_map.tcl
	$(NAME_THE_RUN)
	$(OWN_CHECK_ENV) CHECK_DEF=$(FLOW_DIR)/final.def PIN_MAP=$(PIN_MAP_FILE).part \
	  LAYOUT_RUN="$(LAYOUT_RUN)" DEF_DIGEST=$$(sha256sum < $(FLOW_DIR)/final.def | cut -d' ' -f1) \
	  $(OPENROAD) scripts/pin_map.tcl || { rm -f $(PIN_MAP_FILE).part; exit 1; }
	@mv $(PIN_MAP_FILE).part $(PIN_MAP_FILE)

scan-table: $(FLOW_DIR)/scan_chains.txt scripts/scan_table.tcl
	$(NAME_THE_RUN)
	SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt SCAN_TABLE=$(SCAN_TABLE_FILE).part LAYOUT_RUN="$(LAYOUT_RUN)" \
	  LISTING_DIGEST=$$(sha256sum < $(FLOW_DIR)/scan_chains.txt | cut -d' ' -f1) \
	  $(TCLSH) scripts/scan_table.tcl || { rm -f $(SCAN_TABLE_FILE).part; exit 1; }
	@mv $(SCAN_TABLE_FILE).part $(SCAN_TABLE_FILE)
