#!/bin/sh
# Unit testbench of the front half in Verilator: run.sh [SHEAR] [SCENARIO] [SEED]
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
shear=${1:-8}
scenario=${2:-0}
seed=${3:-1}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macro=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
work=${WORK_DIR:-$root/build/front/unit_shear${shear}_scenario$scenario}
mkdir -p "$work"
cd "$work"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module front_tb -GSHEAR="$shear" -GSCENARIO="$scenario" \
  -Mdir obj -o front_tb \
  "$rtl/epi_pkg.sv" "$rtl/epi_clock_gate.sv" "$rtl/epi_sram_512x32.sv" "$rtl/epi_sync.sv" \
  "$rtl/epi_reset_sync.sv" "$rtl/epi_regs.sv" "$rtl/epi_lane.sv" "$rtl/epi_aggregate.sv" \
  "$rtl/epi_select.sv" "$rtl/epi_input.sv" "$rtl/epi_linebuf.sv" "$rtl/epi_window.sv" \
  "$rtl/epi_sequencer.sv" "$rtl/asansol_epi.sv" \
  "$here/front_tb.sv" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$macro" > build.log 2>&1 \
  || { tail -40 build.log; exit 1; }
./obj/front_tb +verilator+seed+"$seed" > sim.log 2>&1 || true
grep -v ' Reading \| Writing ' sim.log | tail -16
grep -q '^PASS' sim.log
