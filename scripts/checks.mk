# Four-state reset check and scan shift simulation, included by the Makefile

CHECKS_DIR ?= build/checks
CHECKS_FLOW_DIR := $(or $(FLOW_DIR),build/flow)
CHECKS_NETLIST ?= $(or $(NETLIST),build/synth/asansol_epi.v)

# Placed or final layout, written out as a netlist before the run, and the flow's chain listing.
# The DEF and the listing come with the stage databases, which are the targets that make knows.
SCAN_STAGE ?= $(CHECKS_FLOW_DIR)/detail_place.odb
SCAN_DESIGN ?= $(CHECKS_FLOW_DIR)/detail_place.def
SCAN_CHAINS ?= $(CHECKS_FLOW_DIR)/scan_chains.txt
SCAN_SIMULATOR ?= verilator

.PHONY: fourstate fourstate-netlist scan-shift

CI_TARGETS += fourstate

fourstate:
	tools/fourstate.sh -w $(CHECKS_DIR)/fourstate/rtl

fourstate-netlist: $(CHECKS_NETLIST)
	tools/fourstate.sh -n $(CHECKS_NETLIST) -w $(CHECKS_DIR)/fourstate/netlist

scan-shift: $(SCAN_STAGE)
	TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) SIMULATOR=$(SCAN_SIMULATOR) \
	  scripts/scan_shift.sh $(SCAN_DESIGN) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_shift

# Static IR drop estimate on the placed layout
# The power is the 189 mW goal, with each SRAM at its sign-off figure of 12.6 mW (4.6 mW of Liberty
# power and the 8 mW added to it).
IR_DEF ?= $(CHECKS_FLOW_DIR)/detail_place.def
IR_DIR ?= $(CHECKS_DIR)/ir
IR_LIMIT_PCT ?= 2.0
IR_POWER_MW ?= 189
IR_SRAM_MW ?= 12.6

.PHONY: ir-estimate

ir-estimate: $(IR_DEF)
	$(OWN_CHECK_ENV) TYP_LIB=$(TYP_LIB) SRAM_LIB=$(SRAM_LIB) IR_DEF=$(IR_DEF) IR_DIR=$(IR_DIR) \
	  IR_LIMIT_PCT=$(IR_LIMIT_PCT) IR_POWER_MW=$(IR_POWER_MW) IR_SRAM_MW=$(IR_SRAM_MW) \
	  $(OPENROAD) scripts/ir_estimate.tcl
