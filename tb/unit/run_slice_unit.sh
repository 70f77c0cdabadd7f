#!/usr/bin/env bash
# Usage: [UNIT_BUILD=DIR] tb/unit/run_slice_unit.sh [SEED]   (default: seed 1, built in build/slice_unit)
set -uo pipefail
cd "$(dirname "$0")/../.."

build=${UNIT_BUILD:-build/slice_unit}
seed=${1:-1}
mkdir -p "$build"

sources=(rtl/dacl_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/dacl_pkg.sv ] || sources+=("$file")
done
sources+=(rtl/macros/*.sv tb/models/*.v)

# Verilator build
echo "building $build/obj/dacl_slice_tb"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module dacl_slice_tb \
    -Mdir "$build/obj" -o dacl_slice_tb "${sources[@]}" tb/unit/dacl_slice_tb.sv \
    > "$build/verilator.log" 2>&1; then
  tail -20 "$build/verilator.log"
  echo "build failed, see $build/verilator.log"
  exit 1
fi

# Run
log="$build/run.seed$seed.log"
timeout 60 "$build/obj/dacl_slice_tb" "+seed=$seed" > "$log" 2>&1
code=$?
grep -E '^(ERROR|responses|UNIT)' "$log" | tail -25
if [ $code -ne 0 ] || ! grep -q '^UNIT PASS' "$log" || grep -q '^ERROR' "$log"; then
  echo "slice unit FAIL (simulator exit $code), see $log"
  exit 1
fi
echo "slice unit PASS"
