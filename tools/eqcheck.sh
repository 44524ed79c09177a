#!/bin/sh
# proves a netlist of the flow equal to the RTL: reference, job file, run
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below
set -e
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"
cp -r "$EQ_HINTS" "$work/in/stages"

# Scan chains are stitched in the layout, so their outputs are taken off
# both sides: off the reference by gatesyn, off the netlist by making each
# such port an internal wire of the same width.
removed=""
for port in ${EQ_REMOVE_PORTS:-}; do removed="$removed --remove-port $port"; done
python3 - "$EQ_NETLIST" "$work/in/net.v" "$EQ_TOP" ${EQ_REMOVE_PORTS:-} <<'PY'
import re, sys
source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
text = open(source).read()
header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"no port {port} in module {top}")
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r";",
                          r"\1wire\2 " + port + ";", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"no output declaration of {port} in {source}")
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + "\n    " + kept + text[header.end(1):]
open(target, "w").write(text)
PY

libs=""
for lib in $EQ_LIBS; do libs="$libs --lib $lib"; done
gatesyn ref --top "$EQ_TOP" $libs $removed -o "$work/in/ref.v" --findings "$work/in/findings.txt" $EQ_RTL \
  > "$work/ref.log" 2>&1 || { cat "$work/ref.log"; exit 1; }

# golden_x stays free even where the findings list an x: gatesyn ref writes
# "x Const" for a $pmux default that it makes from an if/else-if chain with
# exclusive arms and a hold, and that x never reaches a register. Under free
# a real x of the RTL fails the proof instead of passing any netlist.
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" || true

quoted=""
for lib in $EQ_LIBS; do quoted="$quoted${quoted:+, }'$lib'"; done
# EQ_POINTS names a file for the compare points that differ, so that an
# ECO's netlist can be compared with the release that it changes: registers
# are paired by name and every point is swept, which proves the rest equal
if [ -n "${EQ_POINTS:-}" ]; then
  search="registers: paired
search: points"
else
  search="hints: ['in/stages']"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$quoted]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'apb_clk', 'scan_clk']
control_rule: off
constants: {scan_en: 0}
$search
threads: $EQ_THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.txt 2>&1 || status=$?
tail -5 run.txt
if [ -n "${EQ_POINTS:-}" ]; then
  python3 - report.json "$EQ_POINTS" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
points = []
if report["verdict"] != "EQUIVALENT":
    reasons = report.get("reasons", [])
    if len(reasons) != 1 or reasons[0].get("code") != "points-left" or not report["why"].endswith(" 0 are not decided"):
        sys.exit(f"point sweep: not every point was decided: {report['why']}")
    for entry in reasons[0]["objects"]:
        kind, _, point = entry.partition(" ")
        if kind != "differs":
            sys.exit(f"point sweep: {entry}")
        points.append(point)
    if len(points) != reasons[0]["objects_count"]:
        sys.exit(f"point sweep: {reasons[0]['objects_count']} points differ, {len(points)} named")
with open(sys.argv[2], "w") as out:
    for point in points:
        name, colon, pin = point.rpartition(":")
        if colon and pin != "data":
            sys.exit(f"point sweep: unknown kind of point {point}")
        out.write(f"register {name}\n" if colon else f"output {point}\n")
print(f"point sweep: {len(points)} points differ, the rest are equal")
PY
  exit $?
fi
if [ $status -ne 0 ]; then
  echo "equivalence check: exit $status (0 is equal, 1 not equal, 2 no answer), see $work/eqcheck.log" >&2
  exit 1
fi
