#!/bin/bash
# Proves that cost slice 2 without the write_pending reset gives the outputs of the RTL: prove_slice_reset.sh WORK_DIR [write_pending | write_address]
set -u
cd "$(dirname "$0")/../.."

work=$(readlink -m "${1:?work folder}")
mutation=${2:-write_pending}
limit_s=${PROVE_LIMIT_S:-1800}
mkdir -p "$work"

# mutated copy of the aggregate
# The lost reset leaves a plain flop that takes its D input on every edge, in reset too.
# The plain flop goes in before the RTL's comment line on the tail sums, so a change to that
# comment makes the check below fail.
copy=$work/epi_aggregate_lost_reset.sv
sed -e 's/^module epi_aggregate #(/module epi_aggregate_lost_reset #(/' \
    -e '/^      write_pending <= 1'"'"'b0;$/d' \
    -e '/^      write_pending <= update_valid && update_phase == 2'"'"'d3;$/d' \
    -e 's|^  // tail sums of pixels 510 and 511|  always_ff @(posedge clk)\n    write_pending <= update_valid \&\& update_phase == 2'"'"'d3;\n\n&|' \
    rtl/epi_aggregate.sv > "$copy"
# The write_address mutation also loses the reset of the write address, a mutant that both proofs must reject.
address_reset=1
expected=7
if [ "$mutation" = write_address ]; then
  sed -i -e '/^      write_address <= '"'"'0;$/d' "$copy"
  address_reset=0
  expected=8
elif [ "$mutation" != write_pending ]; then
  echo "unknown mutation $mutation"
  exit 1
fi

# each edit must have hit exactly once
changed=$(diff rtl/epi_aggregate.sv "$copy" | grep -c '^[<>]')
if [ "$changed" != "$expected" ] || [ "$(grep -c 'write_pending <=' "$copy")" != 1 ] || \
   [ "$(grep -c '^module epi_aggregate_lost_reset' "$copy")" != 1 ]; then
  echo "the mutated copy of rtl/epi_aggregate.sv did not come out as intended ($changed changed lines)"
  diff rtl/epi_aggregate.sv "$copy"
  exit 1
fi

# sby_file NAME TOP KIND READ_OPTIONS FILES...
sby_file() {
  local name=$1 top=$2 kind=$3 options=$4
  shift 4
  {
    echo "[options]"
    echo "mode prove"
    case $kind in
      lockstep) echo "multiclock on"; echo "depth 8" ;;
      reads) echo "depth 24" ;;
    esac
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_verilog -formal sram_free_read.v"
    echo "read_slang --top $top $options $(for f in "$@"; do basename "$f"; done | tr '\n' ' ')"
    echo "prep -top $top"
    # the lockstep proof leaves the slice's own assertions to the other one
    [ "$kind" = lockstep ] && echo "chformal -assert -remove t:\$check a:src=epi_aggregate* %i"
    # The reads proof runs on clk alone, which is exact only while every flop that its assertions
    # depend on is clocked by clk itself, and none sits behind a clock gate.
    if [ "$kind" = reads ]; then
      echo "select -assert-none t:\$dlatch t:\$adlatch t:\$dlatchsr %u %u"
      echo "select -assert-none t:\$dff t:\$adff t:\$aldff t:\$dffe t:\$adffe t:\$dffsr %u %u %u %u %u w:clk %co1 %d"
    fi
    echo
    echo "[files]"
    readlink -m tests/formal/sram_free_read.v
    for f in "$@"; do readlink -m "$f"; done
  } > "$work/$name.sby"
}

common="rtl/epi_pkg.sv rtl/epi_clock_gate.sv rtl/epi_sram_512x32.sv tb/sky130_fd_sc_hd__sdlclkp_1.sv"
sby_file reads slice_reset_reads reads "-G ADDRESS_RESET=$address_reset" $common rtl/epi_sequencer.sv \
  rtl/epi_lane.sv rtl/epi_aggregate.sv tests/formal/slice_reset_reads.sv
sby_file lockstep slice_reset_lockstep lockstep "" $common rtl/epi_aggregate.sv "$copy" \
  tests/formal/slice_reset_lockstep.sv

# Only a finished proof passes, not a failed assertion, a time-out or an error.
failed=0
for name in reads lockstep; do
  start=$(date +%s)
  timeout "$limit_s" sby -f "$work/$name.sby" > "$work/$name.log" 2>&1
  status=$?
  echo "$name: $(( $(date +%s) - start )) s, exit $status"
  grep -e 'summary: engine' -e 'failed assertion' -e 'DONE' "$work/$name.log" | sed 's/^SBY *[0-9:]* \[[^]]*\] /  /'
  if [ "$status" != 0 ] || ! grep -q 'DONE (PASS, rc=0)' "$work/$name.log" || \
     ! grep -q 'returned pass for basecase' "$work/$name.log" || \
     ! grep -q 'returned pass for induction' "$work/$name.log"; then
    failed=1
  fi
done

if [ "$failed" = 0 ]; then
  echo "PROVED (k-induction, unbounded): the slice reads no word that the lost reset leaves different,"
  echo "and with equal reads both aggregates keep every register but write_pending and their outputs equal"
  exit 0
fi
echo "NOT PROVED"
exit 1
