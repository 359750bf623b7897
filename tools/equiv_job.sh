#!/bin/sh
# eqcheck job file for the equiv target
# The reference and netlist are given relative to the folder of JOB, where eqcheck runs.
set -eu

if [ $# -ne 9 ]; then
  echo "usage: $0 JOB TOP REFERENCE NETLIST \"LIBERTY..\" \"CLOCK..\" HINTS WALL_S THREADS" >&2
  exit 2
fi
job=$1 top=$2 reference=$3 netlist=$4 libraries=$5 clocks=$6 hints=$7 wall=$8 threads=$9
name=$(basename "$job" .yaml)

quoted() {
  printf "'%s', " "$@" | sed 's/, $//'
}

# scan_mode stays free, since it only selects the raw resets past their synchronizers in both designs.
cat > "$job" <<JOB
input_paths:
  - ['$reference', '$reference.boxes']
  - ['$netlist', '$reference.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted $libraries)]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted $clocks)]
control_rule: off
constants: {scan_en: 0}
hints: ['$hints']
report_json: '$name.json'
log_file: '$name.log'
budget_wall_s: $wall
threads: $threads
JOB
