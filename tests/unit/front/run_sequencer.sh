#!/bin/sh
# Unit testbench of the sequencer's row index, frames and restart in Verilator
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
work=${WORK_DIR:-$root/build/front/sequencer}
mkdir -p "$work"
cd "$work"
verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module sequencer_tb -Mdir obj -o sequencer_tb \
  "$rtl/epi_pkg.sv" "$rtl/epi_sequencer.sv" "$here/sequencer_tb.sv" > build.log 2>&1 \
  || { tail -40 build.log; exit 1; }
./obj/sequencer_tb > sim.log 2>&1 || true
grep -v '^- ' sim.log | tail -8
grep -q '^PASS' sim.log
