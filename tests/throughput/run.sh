#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/throughput}
cycles=${CYCLES:-1000000}
seed=${SEED:-1}

cd "$root"
mkdir -p "$build"

sources=(rtl/cfm_pkg.sv)
for file in rtl/*.sv tb/models/*.sv; do
  if [ "$file" != rtl/cfm_pkg.sv ]; then
    sources+=("$file")
  fi
done

# kit cells placed by name in the wrappers, unless the testbench models have them
if ! grep -q "module ICGx1_ASAP7_75t_L" tb/models/*.sv; then
  sources+=(tests/throughput/kit_cells.sv)
fi
sources+=(tests/throughput/cfm_throughput.sv)

verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cfm_throughput -Mdir "$build/obj" "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "THROUGHPUT FAIL: the harness did not build"
  exit 1
}

"$build/obj/Vcfm_throughput" +cycles="$cycles" +seed="$seed" | tee "$build/run.log"
grep -q "^THROUGHPUT PASS" "$build/run.log"
