# The bench with a synchronizer model whose first stage takes a changing input one edge late at
# random, on the RTL of rtl/ with that model in place of epi_sync

LATE_SYNC_DIR = $(BUILD)/late_sync
LATE_SYNC_MODEL := tests/late_sync/epi_sync.sv
LATE_SYNC_RTL = $(foreach file,$(RTL_FILES),$(if $(filter rtl/epi_sync.sv,$(file)),$(LATE_SYNC_MODEL),$(file)))
LATE_SYNC_BENCH = $(BENCH_FILES)

# Every run of the design file with half the changes late, then the short-reset sweeps with every
# change late at the nominal and the slowest stated reg_clk, and with half late on another seed
comma := ,
LATE_SYNC_RUNS = $(addsuffix $(comma)late_percent=50,$(SIM_RUNS)) \
  test=short_resets,late_percent=100 test=short_resets,reg_period_ns=60,late_percent=100 \
  test=short_resets,reg_period_ns=60,late_percent=50,late_seed=2

# Not in CI: two of its runs fail on a finding that stays open (signoff/pending, own:late_sync)
.PHONY: late-sync

# A run passes on BENCH PASS as in sim, and must show that the model took changes late
late-sync: $(BENCH_READY)
	$(MAKE) --no-print-directory SIM_DIR=$(LATE_SYNC_DIR) SIM_RTL="$(LATE_SYNC_RTL)" SIM_BENCH="$(LATE_SYNC_BENCH)" \
	  SIM_RUNS="$(LATE_SYNC_RUNS)" sim
	@for run in $(LATE_SYNC_RUNS); do \
	  grep -q '^INFO late_sync ' $(LATE_SYNC_DIR)/logs/$$run.log || { echo "$$run: no change was taken late"; exit 1; }; \
	done
