# Clock checks of the routed layout, included by the Makefile

.PHONY: check-clock-slew clock-report handshake-legs

CLOCK_NET_SLEW_LIMIT ?= 0.40
REGISTER_CLOCK_SLEW_LIMIT ?= 0.150
CLOCK_THREADS ?= 1

CLOCK_LIB_ss = $(STD_LIB)
CLOCK_LIB_ff = $(FAST_LIB)
CLOCK_LIB_tt = $(TYP_LIB)

# Inputs
# A sign-off run is read with the DEF that it copied, so that its parasitics always match the layout.
ifdef CLOCK_SIGNOFF_DIR
CLOCK_DEF = $(CLOCK_SIGNOFF_DIR)/layout/final.def
CLOCK_SPEF_ss = $(CLOCK_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef
CLOCK_SPEF_ff = $(CLOCK_SIGNOFF_DIR)/parasitics/ff_n40C_1v95.spef
CLOCK_SPEF_tt = $(CLOCK_SIGNOFF_DIR)/parasitics/tt_025C_1v80.spef
CLOCK_DIR ?= $(BUILD)/clock/$(notdir $(patsubst %/,%,$(CLOCK_SIGNOFF_DIR)))
else
CLOCK_DEF = $(FLOW_DIR)/final.def
CLOCK_SPEF_ss = $(FLOW_DIR)/final.slow.spef
CLOCK_SPEF_ff = $(FLOW_DIR)/final.fast.spef
CLOCK_SPEF_tt = $(FLOW_DIR)/final.typ.spef
CLOCK_DIR ?= $(BUILD)/clock/flow
# The flow's layout is made first when it is the one checked
CLOCK_INPUTS = $(CLOCK_DEF) $(CLOCK_SPEF_ss) $(CLOCK_SPEF_ff) $(CLOCK_SPEF_tt)
endif

# One run for each corner, with that corner's library and parasitics alone
clock_session = TECH_LEF=$(TECH_LEF) STD_LEF=$(STD_LEF) SRAM_LEF=$(SRAM_LEF) SRAM_LIB=$(SRAM_LIB) SDC=$(SDC) \
  CHECK_DEF=$(CLOCK_DEF) STD_LIB=$(CLOCK_LIB_$(2)) CHECK_SPEF=$(CLOCK_SPEF_$(2)) CLOCK_CORNER=$(2) $(3) \
  $(OPENROAD) -threads $(CLOCK_THREADS) scripts/$(1).tcl > $(CLOCK_DIR)/$(1)_$(2).log 2>&1 & sessions+=($$!);

# A corner passes on its exit status together with its result line, which a crash does not print
clock_verdict = failed=0; \
  for session in $${sessions[@]}; do wait $$session || failed=1; done; \
  for corner in ss ff tt; do \
    log=$(CLOCK_DIR)/$(1)_$$corner.log; \
    grep -h '^$(2)' $$log || { echo "$(2) $$corner: FAIL, no result in $$log"; tail -n 5 $$log; failed=1; }; \
    grep -q "^$(2) $$corner: $(3)$$" $$log || failed=1; \
  done

# Clock slew
# The clock-net limit is checked at ss and ff, and the sign-off limit on register clock pins at tt.
check-clock-slew: $(CLOCK_INPUTS)
	@mkdir -p $(CLOCK_DIR)
	@sessions=(); \
	$(call clock_session,check_clock_slew,ss,CLOCK_NET_SLEW_LIMIT=$(CLOCK_NET_SLEW_LIMIT) REGISTER_CLOCK_SLEW_LIMIT= SLEW_REPORT=$(CLOCK_DIR)/clock_slew_ss.rpt) \
	$(call clock_session,check_clock_slew,ff,CLOCK_NET_SLEW_LIMIT=$(CLOCK_NET_SLEW_LIMIT) REGISTER_CLOCK_SLEW_LIMIT= SLEW_REPORT=$(CLOCK_DIR)/clock_slew_ff.rpt) \
	$(call clock_session,check_clock_slew,tt,CLOCK_NET_SLEW_LIMIT= REGISTER_CLOCK_SLEW_LIMIT=$(REGISTER_CLOCK_SLEW_LIMIT) SLEW_REPORT=$(CLOCK_DIR)/clock_slew_tt.rpt) \
	$(call clock_verdict,check_clock_slew,Clock slew,pass); \
	exit $$failed

# Skew and insertion delay
clock-report: $(CLOCK_INPUTS)
	@mkdir -p $(CLOCK_DIR)
	@sessions=(); \
	$(foreach corner,ss ff tt,$(call clock_session,clock_report,$(corner),CLOCK_REPORT=$(CLOCK_DIR)/clock_report_$(corner).rpt)) \
	$(call clock_verdict,clock_report,Clock report,done) > $(CLOCK_DIR)/clock_report.txt; \
	cat $(CLOCK_DIR)/clock_report.txt; \
	exit $$failed

# Handshake legs
# Each request leg and its acknowledge leg together must fit in one reg_clk period less three clk
# periods, at every corner.
LEG_PAIR_LIMIT ?= 3.64

handshake-legs: $(CLOCK_INPUTS)
	@mkdir -p $(CLOCK_DIR)
	@sessions=(); \
	$(foreach corner,ss ff tt,$(call clock_session,handshake_legs,$(corner),LEG_PAIR_LIMIT=$(LEG_PAIR_LIMIT) LEGS_REPORT=$(CLOCK_DIR)/handshake_legs_$(corner).rpt)) \
	$(call clock_verdict,handshake_legs,Handshake legs,pass); \
	for corner in ss ff tt; do cat $(CLOCK_DIR)/handshake_legs_$$corner.rpt 2>/dev/null; done; \
	exit $$failed
