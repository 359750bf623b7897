# Equivalence of the placed netlist with the RTL in eqcheck, included by the Makefile

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
EQUIV_DIR := $(shell readlink -m $(BUILD))/equiv
EQUIV_THREADS := 8
EQUIV_WALL_S := 600
EQUIV_LIBS := $(shell readlink -m $(STD_LIB) $(SRAM_LIB))
EQUIV_HINTS := $(shell readlink -m $(SYNTH_DIR))/stages
EQUIV_REFERENCE := $(EQUIV_DIR)/reference/$(TOP).v
EQUIV_DEF := $(FLOW_DIR)/detail_place.def
EQUIV_NETLIST := $(EQUIV_DIR)/placed/$(TOP).v

# Both clocks are listed, so control_rule is off and the check sees no glitch on a clock or clear
# and no clock domain crossing, which sign-off checks. Scan is held off by scan_en, and
# the scan outputs, which the RTL ties low, are taken off both designs.
EQUIV_CLOCKS := clk reg_clk

.PHONY: equiv
CI_TARGETS += equiv

$(EQUIV_REFERENCE): $(RTL_FILES) $(GRADE_FILES) $(STD_LIB)
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $@.findings -o $@ $(RTL_FILES) > $(@D)/ref.log 2>&1 \
	  || (tail -n 20 $(@D)/ref.log; rm -f $@; exit 1)

$(EQUIV_NETLIST): $(EQUIV_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) NETLIST_DEF=$< NETLIST_VERILOG=$@ \
	  NETLIST_DROP_PORTS=scan_out $(OPENROAD) scripts/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 \
	  || (tail -n 20 $(@D)/write_netlist.log; rm -f $@; exit 1)

# Only exit 0 passes. Exit 1 is a difference, and 2 to 5 leave the question open.
equiv: $(EQUIV_REFERENCE) $(EQUIV_NETLIST) tools/equiv_job.sh
	@tools/equiv_job.sh $(EQUIV_DIR)/equiv.yaml $(TOP) $(EQUIV_REFERENCE:$(EQUIV_DIR)/%=%) \
	  $(EQUIV_NETLIST:$(EQUIV_DIR)/%=%) "$(EQUIV_LIBS)" "$(EQUIV_CLOCKS)" $(EQUIV_HINTS) \
	  $(EQUIV_WALL_S) $(EQUIV_THREADS)
	@cd $(EQUIV_DIR) || exit 1; start=$$(date +%s); \
	eqcheck --config equiv.yaml > equiv.out 2>&1; status=$$?; \
	echo "equiv $$(( $$(date +%s) - start )) s, exit $$status" | tee equiv.time; \
	grep -h -e 'Verdict:' -e 'diagnosis:' equiv.out | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //' \
	  || tail -n 20 equiv.out; \
	exit $$status
