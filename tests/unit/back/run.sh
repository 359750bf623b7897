#!/bin/sh
# Unit testbench of the back half in Verilator: run.sh [SHEAR] [SEED] [ROWS]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
shear=${1:-8}
seed=${2:-1}
rows=${3:-40}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macro=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
work=${WORK_DIR:-$root/build/back/unit_shear$shear}
mkdir -p "$work"
cd "$work"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module back_chain_tb -GSHEAR="$shear" -GROWS="$rows" \
  -Mdir obj -o back_chain_tb \
  "$rtl/epi_pkg.sv" "$rtl/epi_clock_gate.sv" "$rtl/epi_sram_512x32.sv" \
  "$rtl/epi_lane.sv" "$rtl/epi_aggregate.sv" "$rtl/epi_select.sv" \
  "$here/back_chain_tb.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$macro" > build.log 2>&1 \
  || { tail -40 build.log; exit 1; }
./obj/back_chain_tb +seed="$seed" > sim.log 2>&1 || true
grep -v ' Reading \| Writing ' sim.log | tail -12
grep -q '^PASS' sim.log
