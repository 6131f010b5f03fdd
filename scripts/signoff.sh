#!/usr/bin/env bash
# The layout from synthesis to GDS, the project's own checks on it, then a whole sign-off run.
# Every step runs even after a failure; the count of failed steps decides the exit status.
set -u

cd "$(dirname "$0")/.."
logs=build/signoff_steps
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
    tail -n 15 "$logs/$name.log" | sed 's/^/  /'
  fi
}

step layout make -s gds
step floorplan make -s floorplan-check
step finish make -s finish-check
step clock-trees make -s clock-check
step scan-shift make -s scan-sim
step reset make -s reset-sim
step sfd-latency make -s sfd-latency
step ir-mbist make -s ir-mbist
step mbist make -s mbist-sim
step selftest make -s selftest

# Sign-off reads what the steps above built; its verdict is its last line. SIGNOFF_FLAGS adds --record
# or --release.
step signoff signoff run signoff/awaji_chip.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_FLAGS:-}
tail -n 1 "$logs/signoff.log"

# The flow's port timing against sign-off's reports, and the hand-off views of the signed-off layout
step ports make -s port-check
step handoff make -s handoff

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
