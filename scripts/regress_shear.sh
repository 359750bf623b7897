#!/bin/bash
# Runs the testbench on copies of the design at SHEAR 6, 8 and 10
set -u
cd "$(dirname "$0")/.."

work=build/tb/shear
threads=4
# The runs of the release's design file, on the release's bench and model
runs=$(python3 -c 'import json; print(" ".join(a.lstrip("+").replace(" +", ",") for a in json.load(open("bench/design.json"))["bench"]["plusargs"]))')
if [ -z "$runs" ]; then
  echo "SHEAR regression: bench/design.json lists no bench runs"
  exit 1
fi
make --no-print-directory -s bench-source || exit 1
rtl="rtl/epi_pkg.sv $(ls rtl/*.sv | grep -v -e '^rtl/epi_pkg.sv$' -e '^rtl/asansol_epi.sv$' | sort)"
src=build/bench/src
bench="$src/model/epi_model.sv $src/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $src/tb/sky130_fd_sc_hd__sdlclkp_1.sv $src/tb/asansol_epi_tb.sv"
failed=0

for shear in 6 8 10; do
  dir=$work/$shear
  mkdir -p "$dir/logs"

  # Top with only its SHEAR default changed
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+SHEAR[[:space:]]*=[[:space:]]*)[0-9]+/\1$shear/" rtl/asansol_epi.sv > "$dir/asansol_epi.sv"
  if [ "$(grep -cE "parameter[[:space:]]+int[[:space:]]+SHEAR[[:space:]]*=[[:space:]]*$shear\b" "$dir/asansol_epi.sv")" != 1 ]; then
    echo "SHEAR $shear: the parameter default of rtl/asansol_epi.sv was not found exactly once"
    failed=1
    continue
  fi

  if ! verilator --binary --timing -j $threads --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module asansol_epi_tb -Mdir "$dir/obj" $rtl "$dir/asansol_epi.sv" $bench > "$dir/build.log" 2>&1; then
    echo "SHEAR $shear: build failed, see $dir/build.log"
    failed=1
    continue
  fi

  for run in $runs; do
    args="+${run//,/ +} +period_ns=12.12"
    start=$(date +%s.%N)
    "$dir/obj/Vasansol_epi_tb" $args > "$dir/logs/$run.log" 2>&1
    end=$(date +%s.%N)
    seen=$(grep -m1 -o "SHEAR [0-9]*" "$dir/logs/$run.log")
    if [ "$(grep -v '^- ' "$dir/logs/$run.log" | tail -n 1)" = "BENCH PASS" ] && [ "$seen" = "SHEAR $shear" ]; then
      verdict=pass
    else
      verdict=FAIL
      failed=1
    fi
    printf "SHEAR %-3s %-22s %-5s %6.2f s\n" "$shear" "$run" "$verdict" "$(awk "BEGIN { print $end - $start }")"
  done
done

exit $failed
