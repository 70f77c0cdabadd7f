#!/usr/bin/env bash
# Usage: [UNIT_BUILD=DIR] tb/unit/run_unit.sh slice|top [SEED]   (default: seed 1, built in build/unit_LEVEL)
set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:?slice or top}
seed=${2:-1}
case "$level" in
  slice) bench=dacl_slice_tb ;;
  top) bench=dacl_top_tb ;;
  *) echo "run_unit: no unit testbench for $level" >&2; exit 1 ;;
esac
build=${UNIT_BUILD:-build/unit_$level}
mkdir -p "$build"

sources=(rtl/dacl_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/dacl_pkg.sv ] || sources+=("$file")
done
sources+=(rtl/macros/*.sv tb/models/*.v)

# Verilator build
echo "building $build/obj/$bench"
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module "$bench" \
    -Mdir "$build/obj" -o "$bench" "${sources[@]}" "tb/unit/$bench.sv" \
    > "$build/verilator.log" 2>&1; then
  tail -20 "$build/verilator.log"
  echo "build failed, see $build/verilator.log"
  exit 1
fi

# Run
log="$build/run.seed$seed.log"
timeout 120 "$build/obj/$bench" "+seed=$seed" > "$log" 2>&1
code=$?
grep -E '^(ERROR|UNIT|responses|core reset|cfg reset)' "$log" | tail -30
if [ $code -ne 0 ] || ! grep -q '^UNIT PASS' "$log" || grep -q '^ERROR' "$log"; then
  echo "$level unit FAIL (simulator exit $code), see $log"
  exit 1
fi
echo "$level unit PASS"
