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
