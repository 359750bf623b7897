#!/bin/sh
# Four-state reset check of the RTL or a netlist in Poppy
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
netlist=
work=

bench=$root/tests/fourstate/fourstate_tb.sv

while getopts r:n:w:b: option; do
  case $option in
    r) rtl_dir=$(cd "$OPTARG" && pwd) ;;
    n) netlist=$(cd "$(dirname "$OPTARG")" && pwd)/$(basename "$OPTARG") ;;
    w) work=$OPTARG ;;
    b) bench=$(cd "$(dirname "$OPTARG")" && pwd)/$(basename "$OPTARG") ;;
    *) echo "usage: $0 [-r RTL_DIR | -n NETLIST] [-w WORK_DIR] [-b BENCH]" >&2; exit 2 ;;
  esac
done

cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macro=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

if [ -n "$netlist" ]; then
  work=${work:-$root/build/checks/fourstate/netlist}
  design=$netlist
  timing=-nospecify
else
  work=${work:-$root/build/checks/fourstate/rtl}
  design="$rtl_dir/epi_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/epi_pkg\.sv$' | tr '\n' ' ')"
  timing=
fi

for file in $design "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$macro" "$bench"; do
  if [ ! -f "$file" ]; then
    echo "fourstate: missing $file" >&2
    exit 1
  fi
done

command -v poppy >/dev/null || { echo "fourstate: the simulator (poppy) is not on PATH" >&2; exit 1; }

mkdir -p "$work"
cd "$work"

# The macro model prints every access, so its lines are kept out of the summary.
status=0
timeout 1200 poppy sim --top fourstate_tb --seed 1 --threads 1 --build-threads 4 \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= $timing \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$macro" $design "$bench" \
  > sim.log 2>&1 || status=$?

grep -v ' Reading \| Writing ' sim.log | tail -30
echo "fourstate: simulator exit $status, log $work/sim.log"
if [ "$status" -ne 0 ]; then
  exit 1
fi
grep -q '^PASS$' sim.log
