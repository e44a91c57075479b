#!/bin/bash
# Job file of the equivalence checker for one layout netlist against the RTL
set -euo pipefail
dir=$1 level=$2 libs=$3 clocks=$4 scan_enable=$5 budget=$6

quote() { printf "'%s'" "$1"; }
join() { local out="" item; for item in "$@"; do out+="${out:+, }$(quote "$item")"; done; echo "[$out]"; }

# The checker wants every input below its working folder.
mkdir -p "$dir/in/libs"
lib_list=()
for lib in $libs; do
    cp "$lib" "$dir/in/libs/"
    lib_list+=("in/libs/$(basename "$lib")")
done

cat > "$dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: $(join "${lib_list[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(join $clocks)
constants: {$scan_enable: 0}
hints: ['in/stages']
budget_wall_s: $budget
threads: 4
report_json: 'report.json'
JOB
