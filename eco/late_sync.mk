# Release 2.2: the bench on the patched RTL with a synchronizer model whose first stage takes a
# changing input one edge late at random

LATE_SYNC_DIR = $(ECO_DIR)/late_sync
LATE_SYNC_MODEL := tests/late_sync/epi_sync.sv
LATE_SYNC_RTL = $(foreach file,$(RTL_FILES),$(if $(filter rtl/epi_sync.sv,$(file)),$(LATE_SYNC_MODEL),$(ECO_SRC)/$(file)))
LATE_SYNC_BENCH = $(addprefix $(ECO_SRC)/,model/epi_model.sv tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
  tb/sky130_fd_sc_hd__sdlclkp_1.sv tb/asansol_epi_tb.sv)

# Every run of the design file with half the changes late, then the short-reset sweeps with every
# change late at the nominal and the slowest stated reg_clk, and with half late on another seed
comma := ,
LATE_SYNC_RUNS = $(addsuffix $(comma)late_percent=50,$(ECO_SIM_RUNS)) \
  test=short_resets,late_percent=100 test=short_resets,reg_period_ns=60,late_percent=100 \
  test=short_resets,reg_period_ns=60,late_percent=50,late_seed=2

.PHONY: eco-late-sync

# A run passes on BENCH PASS as in sim, and must show that the model took changes late
eco-late-sync: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory SIM_DIR=$(LATE_SYNC_DIR) SIM_RTL="$(LATE_SYNC_RTL)" SIM_BENCH="$(LATE_SYNC_BENCH)" \
	  SIM_RUNS="$(LATE_SYNC_RUNS)" sim
	@for run in $(LATE_SYNC_RUNS); do \
	  grep -q '^INFO late_sync ' $(LATE_SYNC_DIR)/logs/$$run.log || { echo "$$run: no change was taken late"; exit 1; }; \
	done
