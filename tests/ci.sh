#!/usr/bin/env bash
# Landing checks: function at both levels, own checks, and the flow through placement
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

report() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -25 "$out/$name.log"
    echo "FAIL $name ($seconds s), see $out/$name.log"
  fi
}

run() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  "$@" > "$out/$name.log" 2>&1
  report "$name" $? $((SECONDS - start))
}

# Long checks in the background, each with its status and time in files of its own
start() {
  local name=$1
  shift
  echo "== $name (started)"
  rm -f "$out/$name.status"
  (
    begin=$SECONDS
    "$@" > "$out/$name.log" 2>&1
    echo "$? $((SECONDS - begin))" > "$out/$name.status"
  ) &
}

finish() {
  local name=$1
  local status seconds
  if [ -f "$out/$name.status" ]; then
    read -r status seconds < "$out/$name.status"
  else
    status=1
    seconds=0
    echo "no status from $name" >> "$out/$name.log"
  fi
  report "$name" "$status" "$seconds"
}

# A command that must fail, for the own checks' bad inputs
must_fail() {
  ! "$@"
}

run platform make platform
run eco_source make eco-source

# The function runs at both levels and the flow through placement take most of the time, so they go side by side
# The top's function is the ECO's: the release 1.2 RTL and benches with the register port patch
start top_function signoff run signoff/pewsey_dacl_eco.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out "$out/top_function"
start slice_function signoff run signoff/dacl_slice.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out "$out/slice_function"
start phys make ci-phys

run model python3 model/test_model.py
run xcheck build/eco/tb/xcheck.sh
run slice_unit env UNIT_BUILD="$out/slice_unit" tb/unit/run_unit.sh slice
run top_unit env UNIT_BUILD="$PWD/$out/top_unit" build/eco/tb/unit/run_unit.sh top
run withdrawn_bad must_fail flow/scripts/check_withdrawn.py tests/cases/withdrawn_netlist.v
run views_bad make check-views-bad
run view_arcs_bad make check-view-arcs-bad

wait
finish top_function
finish slice_function
finish phys
run eco_enable_bad make check-eco-enable-bad
run withdrawn make check-withdrawn

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
