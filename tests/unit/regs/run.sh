#!/bin/sh
# Unit testbench of epi_regs in Verilator: run.sh [SOURCE], with SEED, WORK and PLUSARGS from the environment
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
regs_source=${1:-$root/rtl/epi_regs.sv}
work=${WORK:-$root/build/regs/unit}
seed=${SEED:-1}

mkdir -p "$work"
verilator --binary --timing -j 2 --threads 1 \
  --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-ZERODLY \
  --top-module tb_epi_regs -Mdir "$work" -o tb_epi_regs \
  "$root/rtl/epi_pkg.sv" \
  "$root/rtl/epi_sync.sv" \
  "$root/rtl/epi_reset_sync.sv" \
  "$regs_source" \
  "$root/tests/unit/regs/tb_epi_regs.sv" > "$work/build.log" 2>&1 || {
  tail -n 40 "$work/build.log"
  exit 1
}

"$work/tb_epi_regs" +verilator+seed+"$seed" +verilator+rand+reset+2 ${PLUSARGS:-}
