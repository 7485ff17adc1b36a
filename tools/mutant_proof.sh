#!/bin/bash
# Equivalence of mutated RTL with the design's RTL. Words: WORK_DIR TOP FILE OLD_TEXT NEW_TEXT [FILE OLD NEW]..
# Each patch replaces OLD_TEXT, which must occur exactly once, by NEW_TEXT in the copy of FILE, in the order
# given. The design's RTL is written as the reference and the mutated copy is synthesized as the candidate, each
# with TOP as its top.
# MUTANT_RTL_DIR gives the design's RTL (rtl by default), and MUTANT_CONSTANTS a map of inputs held in the job.
# Exit status is the checker's own: only 0 is a proof.
set -euo pipefail
work_dir=$1
top=$2
shift 2
rtl_dir=${MUTANT_RTL_DIR:-rtl}
budget_s=${MUTANT_BUDGET_S:-1200}
threads=${NUM_CORES:-8}

rtl_files() {
  ls "$1"/*_pkg.sv
  ls "$1"/*.sv | grep -v '_pkg\.sv$'
}

lib_flags=()
for lib in $SLOW_LIB_FILES; do
  lib_flags+=(--lib "$lib")
done
dont_use_flags=()
set -f
for pattern in $DONT_USE_CELLS SDF* DFFHQN*_R DFFHQN*_SL; do
  dont_use_flags+=(--dont-use "$pattern")
done
set +f

# Mutated copy
rm -rf "$work_dir"
mkdir -p "$work_dir/rtl" "$work_dir/in"
cp "$rtl_dir"/*.sv "$work_dir/rtl/"
files=()
while [ $# -ge 3 ]; do
  python3 - "$work_dir/rtl/$(basename "$1")" "$2" "$3" <<'PATCH'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
count = text.count(old)
if count != 1:
    print(f"mutant patch: the text to replace occurs {count} times in {path}, exactly once expected")
    sys.exit(4)
open(path, "w").write(text.replace(old, new))
PATCH
  files+=("$1")
  shift 3
done
if [ $# -ne 0 ] || [ ${#files[@]} -eq 0 ]; then
  echo "mutant patch: patches come as FILE OLD_TEXT NEW_TEXT"
  exit 4
fi
for file in $(printf '%s\n' "${files[@]}" | sort -u); do
  original="$rtl_dir/$(basename "$file")"
  if cmp -s "$original" "$work_dir/rtl/$(basename "$file")"; then
    echo "mutant patch: the copy of $original is unchanged"
    exit 4
  fi
  diff "$original" "$work_dir/rtl/$(basename "$file")" >> "$work_dir/mutant.diff" || true
done

# Reference from the design, candidate from the mutated copy
# A failure before the check exits 5, so that it never reads as a difference.
gatesyn ref --top "$top" --threads "$threads" "${lib_flags[@]}" --findings "$work_dir/in/reference.findings" \
  -o "$work_dir/in/reference.v" $(rtl_files "$rtl_dir") > "$work_dir/reference.log" 2>&1 \
  || { echo "mutant proof: the reference was not written, see $work_dir/reference.log"; exit 5; }
gatesyn --top "$top" --threads "$threads" "${lib_flags[@]}" "${dont_use_flags[@]}" --same-polarity \
  --stages "$work_dir/in/stages" -o "$work_dir/in/netlist.v" $(rtl_files "$work_dir/rtl") \
  > "$work_dir/synth.log" 2>&1 \
  || { echo "mutant proof: synthesis of the mutated copy failed, see $work_dir/synth.log"; exit 5; }

libs=$(for lib in $SLOW_LIB_FILES; do printf "'%s', " "$lib"; done)
cat > "$work_dir/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
reset: {rst: 1}
reset_cycles: 8
unset_registers: chosen_after_reset
golden_x: free
coarse_cells: true
clock: [clk]
${MUTANT_CONSTANTS:+constants: $MUTANT_CONSTANTS
}hints: ['in/stages']
threads: $threads
budget_wall_s: $budget_s
report_json: 'report.json'
log_file: 'checker.log'
trace_vcd: 'difference.vcd'
JOB

# The checker refuses paths through links, so it runs in the real folder.
cd "$(realpath "$work_dir")"
status=0
/usr/bin/time -f 'elapsed %e s, peak %M kB' eqcheck --config job.yaml > equivalence.log 2>&1 || status=$?
case $status in
  0) verdict='equivalent' ;;
  1) verdict='not equivalent' ;;
  2) verdict='no answer' ;;
  *) verdict='refused or did not run' ;;
esac
echo "mutant proof $top (${files[*]}): $verdict, exit $status"
exit $status
