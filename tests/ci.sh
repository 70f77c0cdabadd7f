#!/usr/bin/env bash
# Landing checks: function at both levels, own checks, and the flow through placement
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

run() {
  local name=$1
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$log"
    echo "FAIL $name ($((SECONDS - start)) s), see $log"
  fi
}

# A command that must fail, for the own checks' bad inputs
must_fail() {
  ! "$@"
}

run model python3 model/test_model.py
run top_function signoff run signoff/pewsey_dacl.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/top_function"
run slice_function signoff run signoff/dacl_slice.toml --only lock,design,bench,coverage,mutants -j 8 --out "$out/slice_function"
run xcheck tb/xcheck.sh
run slice_unit env UNIT_BUILD="$out/slice_unit" tb/unit/run_slice_unit.sh
run platform make platform
run withdrawn_bad must_fail flow/scripts/check_withdrawn.py tests/cases/withdrawn_netlist.v
run phys make ci-phys
run withdrawn make check-withdrawn

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
