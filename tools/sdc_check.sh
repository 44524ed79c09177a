#!/bin/sh
# fails where the router, reading the constraints, found a name that matches nothing
log=$1
if [ ! -s "$log" ]; then
  echo "sdc check: no log $log" >&2
  exit 1
fi
if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|is empty|matches nothing)' "$log" >&2; then
  echo "sdc check: the constraints name something that the design lacks ($log)" >&2
  exit 1
fi
if ! grep -q 'read_sdc\|read .*\.sdc' "$log"; then
  echo "sdc check: $log shows no constraints read" >&2
  exit 1
fi
