#!/bin/bash
# Runs every bench run of the release's design file from a random start state: random_start.sh [RTL_DIR] [SEED]
set -u
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
seed=${2:-7}
work=${RANDOM_START_DIR:-build/tb/random_start}
mkdir -p "$work/logs"

mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("bench/design.json"))["bench"]["plusargs"]))')
if [ "${#runs[@]}" -eq 0 ]; then
  echo "random start: bench/design.json lists no bench runs"
  exit 1
fi
make --no-print-directory -s bench-source || exit 1
rtl="$rtl_dir/epi_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/epi_pkg.sv$' | sort)"
src=build/bench/src
bench="$src/model/epi_model.sv $src/tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv $src/tb/sky130_fd_sc_hd__sdlclkp_1.sv $src/tb/asansol_epi_tb.sv"

# Every variable of the design and bench starts from the seed's values, not from zero.
if ! verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --x-assign unique --x-initial unique --top-module asansol_epi_tb -Mdir "$work/obj" \
     $rtl $bench > "$work/build.log" 2>&1; then
  echo "random start: build failed, see $work/build.log"
  exit 1
fi

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  "$work/obj/Vasansol_epi_tb" $run +period_ns=12.12 +verilator+rand+reset+2 +verilator+seed+$seed \
    > "$work/logs/$name.log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$work/logs/$name.log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$work/logs/$name.log"; then
    echo "random start seed $seed: $name pass"
  else
    echo "random start seed $seed: $name FAIL: $(grep -m1 -e '%Error' -e 'Assertion' -e 'BENCH FAIL' "$work/logs/$name.log" || echo "$last")"
    failed=1
  fi
done
exit $failed
