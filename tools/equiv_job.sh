#!/bin/sh
# Job file of the equivalence checker: equiv_job.sh TOP "LIBS" "REMOVED PORTS"
# The inputs lie in in/ below the folder that the checker runs in.
top=$1
libs=$2
removed=$3
list() { printf "%s" "$1" | awk '{ for (i = 1; i <= NF; i++) printf "%s\x27%s\x27", (i > 1 ? ", " : ""), $i }'; }
cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(list "$libs")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['in/stages']
constants: {scan_en: 0, test_mode: 0}
budget_wall_s: 1800
JOB
