#!/usr/bin/env bash
# The landing checks, in order; each step's log is kept under build/ci. Ends
# with the count of passed and failed steps, and fails if any step failed.
set -u

cd "$(dirname "$0")/.."
logs=build/ci
mkdir -p "$logs"

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $logs/$name.log:"
    tail -n 25 "$logs/$name.log" | sed 's/^/  /'
  fi
}

step model-tests make -s model-test
step signoff-function make -s signoff-function
step bench-periods make -s bench-periods
step bench-random make -s bench-random BENCH_RANDOM_JOBS=8
step bench-contexts make -s bench-contexts
step flow make -s place
step constraints-early make -s early
step floorplan make -s floorplan-check
step selftest-early make -s selftest-early
step equivalence make -s equiv

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
