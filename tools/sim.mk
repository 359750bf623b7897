# Testbench builds and runs in Verilator (as sign-off runs them) and in Poppy

SIM_DIR ?= build/tb
SIM_TOP := asansol_epi_tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 12.12
SIM_RTL ?= rtl/epi_pkg.sv $(filter-out rtl/epi_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_CELLS := tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/sky130_fd_sc_hd__sdlclkp_1.sv
SIM_BENCH ?= model/epi_model.sv $(SIM_CELLS) tb/asansol_epi_tb.sv
SIM_DATA := tests/cases/model_hand.txt tests/cases/model_rows.txt

# One entry a run, with commas between plusargs
SIM_RUNS ?= test=workload test=stalls,seed=1 test=order test=resets test=config test=edges \
            test=random,seed=2 test=random,seed=3 test=floor_zero test=floor_frames test=floor_values \
            test=floor_resets

SIM_VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                       --top-module $(SIM_TOP)

$(SIM_DIR)/verilator/V$(SIM_TOP): $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)/verilator
	verilator $(SIM_VERILATOR_FLAGS) -Mdir $(SIM_DIR)/verilator $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || (tail -40 $(SIM_DIR)/verilator/build.log; exit 1)

.PHONY: sim sim-build sim-poppy sim-shear tests-cases


sim-build: $(SIM_DIR)/verilator/V$(SIM_TOP)

# Every run must end on BENCH PASS, and its run time is printed
sim: $(SIM_DIR)/verilator/V$(SIM_TOP) $(SIM_DATA)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $(SIM_DIR)/verilator/V$(SIM_TOP) $$args > $(SIM_DIR)/logs/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  if [ "$$(grep -v '^- ' $(SIM_DIR)/logs/$$run.log | tail -n 1)" = "BENCH PASS" ]; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf "%-22s %-5s %6.2f s\n" $$run $$verdict $$(awk "BEGIN { print $$end - $$start }"); \
	done; \
	exit $$failed

# Four-state runs of the same bench
$(SIM_DIR)/poppy/files.f: $(SIM_RTL) $(SIM_BENCH)
	mkdir -p $(SIM_DIR)/poppy
	printf "%s\n" $(SIM_RTL) $(SIM_BENCH) > $@

sim-poppy: $(SIM_DIR)/poppy/files.f $(SIM_DATA)
	@mkdir -p $(SIM_DIR)/logs
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(SIM_DIR)/poppy/files.f --top $(SIM_TOP) --seed 1 --timescale 1ns/1ps --threads 1 \
	    --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy/cache $$args > $(SIM_DIR)/logs/poppy-$$run.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(SIM_DIR)/logs/poppy-$$run.log && \
	     ! grep -q "BENCH FAIL" $(SIM_DIR)/logs/poppy-$$run.log; then verdict=pass; \
	  else verdict=FAIL; failed=1; fi; \
	  printf "%-22s %-5s %6.2f s\n" $$run $$verdict $$(awk "BEGIN { print $$end - $$start }"); \
	done; \
	exit $$failed

# The bench at SHEAR 6, 8 and 10
sim-shear:
	scripts/regress_shear.sh

# Generated model rows for the model's self-check
tests-cases:
	python3 tests/cases/gen_model_rows.py > tests/cases/model_rows.txt
