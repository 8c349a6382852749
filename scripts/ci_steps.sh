#!/bin/bash
# Runs the CI steps, each to its own log, and ends with a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -30 "build/ci/$name.log"
    fi
}

verdict() {
    local log=$1
    grep -E "^SIGNOFF (PASS|OPEN|PARTIAL)" "$log" > /dev/null
}

# FUNCTION
# The bench and mutant checks of both levels run beside the layout steps. The ECO's RTL copy is
# made first, since both read it.
step eco-rtl make eco-rtl
( make function-lane JOBS=4 > build/ci/function-lane.log 2>&1; echo $? > build/ci/function-lane.rc ) &
function_lane=$!
( make function-bert JOBS=4 > build/ci/function-bert.log 2>&1; echo $? > build/ci/function-bert.rc ) &
function_bert=$!

# LAYOUT
step route make flow
step early-lane make early-lane
step early-bert make early-bert
step check-floorplan make check-floorplan
step placed-timing make placed-timing
step equivalence make equiv LAST_STAGE=6_final
step xcheck make xcheck
step guard make guard
step scan-sim make scan-sim

# Each of the project's own checks must reject its bad input.
step xcheck-fault make xcheck-fault
step guard-fault make guard-fault
step check-floorplan-fault make check-floorplan-fault
step check-timing-fault make check-timing-fault
step eco-fault make eco-fault
step scan-sim-fault make scan-sim-fault
step handoff-scan-fault make handoff-scan-fault
step antenna-strict-report-fault make antenna-strict-report-fault

wait $function_lane $function_bert
for level in lane bert; do
    if [ "$(cat build/ci/function-$level.rc)" = 0 ] && verdict build/ci/function-$level.log; then
        passed=$((passed + 1))
        echo "PASS function-$level"
    else
        failed=$((failed + 1))
        echo "FAIL function-$level"
    fi
    tail -25 build/ci/function-$level.log
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
