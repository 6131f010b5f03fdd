#!/usr/bin/env bash
# Release 1.1: release 1.0's layout rebuilt from its commit, the metal-only fix on it, the project's own
# checks on the patched layout, then a whole sign-off run of the ECO configuration.
# Every step runs even after a failure; the count of failed steps decides the exit status.
set -u

cd "$(dirname "$0")/.."
logs=build/signoff_1_1_steps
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

# Release 1.1 runs core_clk at 118 MHz. The grade goes on each command line, since the make that runs this
# script exports its own CORE_GRADE of 125, and the constraints and the side benches read it.
grade=CORE_GRADE=118
released=build/release-1.0/src/build/flow
patched="FLOW_DIR=build/eco/flow CHECK_DIR=build/eco/checks IR_DIR=build/eco/ir RTL_DIR=build/eco/src/rtl"
eco_signoff=build/signoff/awaji_chip_eco

step release-1.0 make -s release-1.0
step release-1.1 make -s release-1.1

# The placement is release 1.0's. The rest is read on the patched layout, and the RTL simulations run on
# the patched RTL.
step floorplan make -s floorplan-check FLOW_DIR=$released $grade
step finish make -s finish-check $patched $grade
step clock-trees make -s clock-check $patched $grade
step scan-shift make -s scan-sim $patched $grade
step reset make -s reset-sim $patched $grade
step sfd-latency make -s sfd-latency $patched $grade
step ir-mbist make -s ir-mbist $patched $grade
step mbist make -s mbist-sim $patched $grade
step selftest make -s selftest $patched $grade

# Sign-off reads what the steps above built; its verdict is its last line. SIGNOFF_FLAGS adds --record
# or --release.
step signoff signoff run signoff/awaji_chip_eco.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_FLAGS:-}
tail -n 1 "$logs/signoff.log"

# The flow's port timing against sign-off's reports, and the hand-off views of the signed-off layout in a
# folder of their own, apart from release 2.0's
step ports make -s port-check $patched $grade SIGNOFF_DIR=$eco_signoff
step handoff make -s handoff FLOW_DIR=build/eco/flow SIGNOFF_DIR=$eco_signoff HANDOFF_DIR=build/handoff_1_1 $grade

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
