# The release's bench and model
# The bench and model that the specification fixes (tb/, model/) are release 2.0's. The patches in
# bench/ bring them to the release: make applies them to a copy under build/bench/src, which the
# release's design file bench/design.json names beside the RTL of rtl/.

BENCH_DIR := $(BUILD)/bench
BENCH_SRC := $(BENCH_DIR)/src
BENCH_DESIGN := bench/design.json
BENCH_PATCHES := $(sort $(wildcard bench/*.patch))
BENCH_BASE_FILES := $(sort $(wildcard model/*.sv tb/*.sv))
BENCH_READY := $(BENCH_SRC)/patched
BENCH_FILES := $(addprefix $(BENCH_SRC)/,model/epi_model.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  tb/sky130_fd_sc_hd__sdlclkp_1.sv tb/asansol_epi_tb.sv)

.PHONY: bench-source

bench-source: $(BENCH_READY)

$(BENCH_DIR)/stamps/source.inputs: FORCE
	@scripts/stamp.sh $@ $(BENCH_BASE_FILES) $(BENCH_PATCHES)

$(BENCH_READY): $(BENCH_DIR)/stamps/source.inputs
	@rm -rf $(BENCH_SRC)
	@mkdir -p $(BENCH_SRC)
	@cp -r model tb $(BENCH_SRC)/
	@for patch in $(BENCH_PATCHES); do \
	  patch -p1 -s -d $(BENCH_SRC) < $$patch || exit 1; \
	done
	@touch $@

$(BENCH_FILES): $(BENCH_READY) ;

# The simulator runs the release's bench, one run for each entry of the design file
SIM_BENCH := $(BENCH_FILES)
SIM_RUNS := $(shell python3 -c 'import json; print(" ".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))')
$(if $(SIM_RUNS),,$(error $(BENCH_DESIGN) lists no bench runs))
