#!/bin/bash
# four-state simulation of testbench runs: every run must end in BENCH PASS
# with no control output reported unknown
# usage: four_state.sh OUT_DIR DESIGN_FILES BENCH_FILES TEST...
set -uo pipefail
out=$1
design=$2
bench=$3
shift 3
mkdir -p "$out"
: > "$out/files.f"
for file in $design $bench; do echo "$file" >> "$out/files.f"; done

status=0
for test in "$@"; do
  log="$out/$test.log"
  poppy sim -f "$out/files.f" --top cfm_tb "+test=$test" > "$log" 2>&1
  code=$?
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if grep -qi 'unknown' "$log"; then
    echo "four-state $test: unknown value reported"
    grep -i 'unknown' "$log" | head -n 5
    status=1
  elif [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "four-state $test: failed (exit $code, last line: $last)"
    status=1
  else
    echo "four-state $test: pass"
  fi
done
exit $status
