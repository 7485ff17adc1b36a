#!/bin/bash
# Writes the equivalence job for the placed netlist. Words: WORK_DIR STAGES_DIR
# The reference names its registers after its own word cells, so they are not paired by name: the check
# runs both designs from the reset, and registers that no reset sets may start at any value the reset leaves.
# The inputs go one folder below WORK_DIR, since the checker takes none from its own folder.
set -euo pipefail
work_dir=$1
stages_dir=$2
rm -rf "$work_dir/in/stages"
cp -r "$stages_dir" "$work_dir/in/stages"
libs=$(for lib in $SLOW_LIB_FILES; do printf "'%s', " "$lib"; done)
cat <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [${libs%, }]
mode: replace
reset: {pix_rst_n: 0, hresetn: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: [pix_clk, hclk]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $NUM_CORES
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'checker.log'
JOB
