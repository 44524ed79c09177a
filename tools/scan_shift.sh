#!/bin/bash
# scan shift testbench in the simulator, from an unknown start state
# usage: scan_shift.sh OUT_DIR CHAIN_INCLUDE FILE...
set -uo pipefail
out=$1
include=$2
shift 2
threads=${SCAN_SHIFT_THREADS:-4}
mkdir -p "$out"
rm -f "$out/scan_chains.svh" "$out/files.f" "$out/shift.log"

if [ ! -s "$include" ]; then
  echo "scan shift: no chain include $include"
  exit 1
fi
cp "$include" "$out/scan_chains.svh"
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "scan shift: cannot read $file"
    exit 1
  fi
  realpath "$file" >> "$out/files.f"
done

# The include is read from the run folder, so every run sees its own copy.
cd "$out"
start=$SECONDS
poppy sim -f files.f --top scan_shift_tb -nospecify -I . --threads "$threads" > shift.log 2>&1
code=$?
elapsed=$((SECONDS - start))
last=$(grep -v '^\s*$' shift.log | grep -v '^\s*Time:' | tail -n 1)
if [ $code -eq 0 ] && grep -q '^SCAN SHIFT PASS' shift.log && [[ "$last" == "SCAN SHIFT PASS"* ]]; then
  echo "scan shift: $last ($elapsed s, $out/shift.log)"
  exit 0
fi
grep -E '^scan shift: chain [0-9]+, cycle' shift.log | head -n 5
echo "scan shift: failed (exit $code, $elapsed s, last line: $last)"
exit 1
