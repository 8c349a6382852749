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
# The bench and mutant checks of every level run beside the layout steps. The 1,066 MT/s grade's RTL
# copy and the derivative's made from it come first, since the grade and the derivative read them.
step power-rtl make power-rtl
step x16-rtl make x16-rtl
NAMES="lane bert lane_1066 bert_1066 bert_x16"
for name in $NAMES; do
    ( make function-$name JOBS=3 > build/ci/function-$name.log 2>&1; echo $? > build/ci/function-$name.rc ) &
done

# LAYOUT
step route make flow
step early-lane make early-lane
step early-bert make early-bert
step check-floorplan make check-floorplan
step check-floorplan-routed make check-floorplan-routed
step placed-timing make placed-timing
step equivalence make equiv LAST_STAGE=6_final
step xcheck make xcheck
step guard make guard
step scan-sim make scan-sim

# The 1,066 MT/s grade: layouts and checks, as for the 1,000 MT/s grade.
step route-1066 make GRADE=1066 flow
step early-lane-1066 make GRADE=1066 early-lane
step early-bert-1066 make GRADE=1066 early-bert
step check-floorplan-1066 make GRADE=1066 check-floorplan
step placed-timing-1066 make GRADE=1066 placed-timing
step equivalence-1066 make GRADE=1066 equiv LAST_STAGE=6_final
step guard-1066 make GRADE=1066 guard
step xcheck-1066 make GRADE=1066 xcheck
step scan-sim-1066 make GRADE=1066 scan-sim
step scan-sim-fault-1066 make GRADE=1066 scan-sim-fault
step check-floorplan-spare-fault-1066 make GRADE=1066 check-floorplan-spare-fault
step scan-spare-fault-1066 make GRADE=1066 scan-spare-fault
step handoff-scan-fault-1066 make GRADE=1066 handoff-scan-fault

# Spare cells and the revision register of the grade: the spare report, the register's check after
# synthesis and routing, its test on the RTL and both netlists, and the bench's unread offset.
step spare-report-1066 make GRADE=1066 spare-report
step revision-check-1066 make GRADE=1066 revision-check revision-check-routed
step identification-sim-1066 make GRADE=1066 identification-sim identification-sim-synth identification-sim-routed identification-sim-1000
step revision-offset-1066 make GRADE=1066 revision-offset

# The grade's routed top with the keep-out closed on the top metals.
step check-floorplan-routed-1066 make GRADE=1066 check-floorplan-routed

# The 16-bit derivative's top on the grade's routed lane, through detailed routing with its floorplan,
# pin, spare and revision checks, and its own checks.
step route-x16 make GRADE=x16 flow
step early-bert-x16 make GRADE=x16 early-bert
step equivalence-x16 make GRADE=x16 equiv-layout-bert LAST_STAGE=6_final
step guard-x16 make x16-guard
step xcheck-x16 make x16-xcheck
step identification-x16 make x16-identification-sim x16-identification-sim-synth x16-identification-sim-routed x16-revision-check
step power-windows-x16 make x16-power-windows
step scan-sim-x16 make GRADE=x16 scan-sim
step scan-sim-fault-x16 make GRADE=x16 scan-sim-fault
step handoff-scan-fault-x16 make GRADE=x16 handoff-scan-fault

# Every product's routed layout and the lane views against the release 1.8 run's hashes.
step release-1.8-check make release-1.8-check

# Each of the project's own checks must reject its bad input.
step xcheck-fault make xcheck-fault
step guard-fault make guard-fault
step check-floorplan-fault make check-floorplan-fault
step check-floorplan-keepout-fault make check-floorplan-keepout-fault
step check-floorplan-keepout-fault-1066 make GRADE=1066 check-floorplan-keepout-fault
step check-timing-fault make check-timing-fault
step scan-sim-fault make scan-sim-fault
step handoff-scan-fault make handoff-scan-fault
step antenna-strict-report-fault make antenna-strict-report-fault
step power-table-fault make power-table-fault
step power-check-fault make power-check-fault
step spare-report-fault-1066 make GRADE=1066 spare-report-fault
step revision-check-fault-1066 make GRADE=1066 revision-check-fault
step revision-sim-fault-1066 make GRADE=1066 revision-sim-fault
step identification-sim-fault make GRADE=1066 identification-sim-fault
step em-fault make em-fault
step x16-rtl-fault make x16-rtl-fault
step guard-unbound-fault make guard-unbound-fault
step x16-check-floorplan-fault make x16-check-floorplan-fault
step x16-identification-sim-fault make x16-identification-sim-fault
step release-1.8-fault make release-1.8-fault

wait
for name in $NAMES; do
    if [ "$(cat build/ci/function-$name.rc)" = 0 ] && verdict build/ci/function-$name.log; then
        passed=$((passed + 1))
        echo "PASS function-$name"
    else
        failed=$((failed + 1))
        echo "FAIL function-$name"
    fi
    tail -25 build/ci/function-$name.log
done

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
