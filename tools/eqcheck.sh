#!/bin/sh
# proves a netlist of the flow equal to the RTL: reference, job file, run
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below
set -e
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"
cp "$EQ_NETLIST" "$work/in/net.v"
cp -r "$EQ_HINTS" "$work/in/stages"

libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done
gatesyn ref --top "$EQ_TOP" $libs -o "$work/in/ref.v" --findings "$work/in/findings.txt" $EQ_RTL \
  > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 1; }

# An x of the RTL (a read past the end of an array, say) lets the netlist
# take any value there, so the job must not hold the netlist to every value.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
  golden_x=dont_care
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"
fi

quoted=""
for lib in $EQ_LIBS; do quoted="$quoted${quoted:+, }'$lib'"; done
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$quoted]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['core_clk', 'apb_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $EQ_THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
tail -5 run.txt
if [ $status -ne 0 ]; then
  echo "equivalence check: exit $status (0 is equal, 1 not equal, 2 no answer), see $work/eqcheck.log" >&2
  exit 1
fi
