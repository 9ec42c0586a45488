#!/bin/bash
# Job file of the equivalence checker
#   equiv_job.sh JOB TOP CLOCK STAGES WALL_S THREADS LIBERTY...
set -euo pipefail

job=$1
top=$2
clock=$3

# The checker refuses any path through a symbolic link, and build/ is one.
stages=$(realpath "$4")
wall=$5
threads=$6
shift 6
libraries=$(printf "'%s', " $(realpath "$@"))

# The inputs lie in in/, below the folder that the checker runs in.
cat > "$job" <<END
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$clock']
constants: {scan_en: 0}
hints: ['$stages']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: check.log
END
