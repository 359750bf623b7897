#!/bin/sh
# Scan shift simulation through every chain of a netlist or placed DEF
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST CHAIN_LISTING [WORK_DIR]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
chains=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
work=${3:-$root/build/checks/scan_shift}
top=${TOP:-asansol_epi}
simulator=${SIMULATOR:-verilator}

cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macro=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$netlist" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$macro"; do
  if [ ! -f "$file" ]; then
    echo "scan_shift: missing $file" >&2
    exit 1
  fi
done

for lef in TECH_LEF STD_LEF SRAM_LEF; do
  eval "path=\${$lef:-}"
  case $path in
    /*|'') ;;
    *) export "$lef=$PWD/$path" ;;
  esac
done

rm -rf "$work/obj"
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$work"

# A placed DEF is first written out as a netlist, with TECH_LEF, STD_LEF and SRAM_LEF from the environment.
case $netlist in
  *.def)
    command -v openroad >/dev/null || { echo "scan_shift: openroad is not on PATH" >&2; exit 1; }
    cat > write_netlist.tcl <<EOF
read_lef \$::env(TECH_LEF)
read_lef \$::env(STD_LEF)
read_lef \$::env(SRAM_LEF)
read_def $netlist
write_verilog netlist.v
EOF
    timeout 600 openroad -no_init -exit write_netlist.tcl > write_netlist.log 2>&1 \
      || { tail -20 write_netlist.log; exit 1; }
    netlist=$work/netlist.v
    ;;
esac

python3 "$root/tests/scan/scan_bench.py" --top "$top" "$netlist" "$chains" .

# Only models that the netlist names are read, so that a small netlist builds quickly.
models="$cells/primitives.v $cells/sky130_fd_sc_hd.v"
if grep -q sky130_sram_2kbyte_1rw1r_32x512_8 "$netlist"; then
  models="$models $macro"
fi

status=0
case $simulator in
  verilator)
    command -v verilator >/dev/null || { echo "scan_shift: verilator is not on PATH" >&2; exit 1; }
    # The C++ is built without optimization. At the default -Os the netlist of route-5 took over
    # 25 minutes to build, and unoptimized it builds in about two and runs in under half a minute.
    timeout 1500 verilator --binary --timing -j 3 --threads 1 --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
      -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O0 OPT_GLOBAL=-O0" \
      --x-initial unique --x-assign unique \
      --top-module scan_shift_tb -Mdir obj -o scan_shift_tb \
      $models "$netlist" scan_shift_tb.sv > build.log 2>&1 || { tail -30 build.log; exit 1; }
    timeout 1500 ./obj/scan_shift_tb +verilator+seed+1 +verilator+rand+reset+2 > sim.log 2>&1 || status=$?
    ;;
  icarus)
    command -v iverilog >/dev/null || { echo "scan_shift: iverilog is not on PATH" >&2; exit 1; }
    # With the zero-delay cell models, flops behind deeper clock paths sample their neighbours'
    # new values. On route-5 six chains failed here while they pass in Verilator.
    # The kit's macro model does not elaborate here, and no macro is on a chain, so a shell stands in.
    if grep -q sky130_sram_2kbyte_1rw1r_32x512_8 "$netlist"; then
      cat > macro_shell.v <<EOF
module sky130_sram_2kbyte_1rw1r_32x512_8 (input clk0, input csb0, input web0, input [3:0] wmask0,
  input [8:0] addr0, input [31:0] din0, output [31:0] dout0, input clk1, input csb1,
  input [8:0] addr1, output [31:0] dout1);
  assign dout0 = 32'bx;
  assign dout1 = 32'bx;
endmodule
EOF
      models="$cells/primitives.v $cells/sky130_fd_sc_hd.v macro_shell.v"
    fi
    timeout 1500 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s scan_shift_tb -o scan_shift_tb.vvp \
      $models "$netlist" scan_shift_tb.sv > build.log 2>&1 || { tail -30 build.log; exit 1; }
    timeout 1500 vvp -n scan_shift_tb.vvp > sim.log 2>&1 || status=$?
    ;;
  *)
    echo "scan_shift: unknown simulator $simulator" >&2
    exit 2
    ;;
esac

grep -v ' Reading \| Writing ' sim.log | tail -30
echo "scan_shift: $simulator exit $status, log $work/sim.log"
if [ "$status" -ne 0 ]; then
  exit 1
fi
grep -q '^PASS$' sim.log
