#!/bin/sh
# runs tools/synth.tcl; fails on any SDC command that failed or named nothing
out=$1
mkdir -p "$out"
gatesyn --run-record "$out/run.json" "$(dirname "$0")/synth.tcl" > "$out/synth.log" 2>&1
status=$?
grep -E '^(Warning|ERROR|Note): \[(SDC|FLOW-04[0-2]|PROOF)' "$out/synth.log" | grep -v 'SV-265' > "$out/synth.excerpt"
if [ $status -ne 0 ]; then
  cat "$out/synth.excerpt"
  echo "synthesis: exit $status, see $out/synth.log" >&2
  exit 1
fi
if grep -q 'SDC-' "$out/synth.log"; then
  grep 'SDC-' "$out/synth.log" >&2
  echo "synthesis: the constraints name something that the design lacks" >&2
  exit 1
fi
cat "$out/synth.excerpt"
