#!/usr/bin/env bash
# Release 2.1, built from this tree and signed off at 125 MHz, then timed at 118 MHz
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

# The grade goes on each command line, so that a CORE_GRADE from the caller's make or environment can't
# build or check another grade than the one signed off
grade=CORE_GRADE=125
signoff_dir=build/signoff/awaji_chip_125

step gds make -s gds $grade
step floorplan make -s floorplan-check $grade
step finish make -s finish-check $grade
step drc-windows make -s drc-windows $grade
step clock-trees make -s clock-check $grade
step scan-shift make -s scan-sim $grade
step reset make -s reset-sim $grade
step sfd-latency make -s sfd-latency $grade
step ir-mbist make -s ir-mbist $grade
step mbist make -s mbist-sim $grade
step selftest make -s selftest $grade
step bench-random make -s bench-random
step bench-contexts make -s bench-contexts

# Sign-off reads what the steps above built; its verdict is its last line. SIGNOFF_FLAGS adds --record
# or --release.
step signoff signoff run signoff/awaji_chip_125.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_FLAGS:-}
tail -n 1 "$logs/signoff.log"

# The flow's port timing against sign-off's reports, and the hand-off views of the signed-off layout
step ports make -s port-check $grade SIGNOFF_DIR=$signoff_dir
step handoff make -s handoff $grade SIGNOFF_DIR=$signoff_dir

# The same layout for 118 MHz boards
step timing-118 make -s timing-118
tail -n 1 "$logs/timing-118.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
