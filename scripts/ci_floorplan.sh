#!/bin/bash
# The project's own floorplan checks on a placed level, and once on each bad input in tests/cases
# usage: scripts/ci_floorplan.sh LEVEL DATABASE
set -u
cd "$(dirname "$0")/.."
level=$1
database=$2
failed=0

# Placed level
openroad -python -exit scripts/floorplan_check.py "$level" "$database" flow/$level/config.mk 2>&1 | grep '^floorplan_check'
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    echo "ci: PASS floorplan_check $level"
else
    echo "ci: FAIL floorplan_check $level"
    failed=1
fi

# Bad inputs, each of which must fail
expect_failure() {
    name=$1
    shift
    if "$@" > build/ci/$name.log 2>&1; then
        echo "ci: FAIL $name passed on its bad input (log in build/ci/$name.log)"
        failed=1
    elif grep -q "FAIL" build/ci/$name.log; then
        echo "ci: PASS $name fails on its bad input"
    else
        echo "ci: FAIL $name did not run (log in build/ci/$name.log)"
        failed=1
    fi
}
mkdir -p build/ci
expect_failure floorplan_check_bad openroad -python -exit scripts/floorplan_check.py tlu_slice tests/cases/floorplan_bad.def tests/cases/floorplan_bad.mk
expect_failure channel_width_bad openroad -python -exit scripts/channel_width.py tests/cases/channel_wide.def
expect_failure slvt_share_bad python3 scripts/slvt_share.py tests/cases/slvt_heavy.v
expect_failure pin_compare_bad python3 scripts/pin_compare.py tests/cases/pins_first.pins tests/cases/pins_moved.pins
expect_failure clock_insertion_bad scripts/clock_insertion.sh tests/cases/flat_late tests/cases/flat_late/clock.sdc
expect_failure flat_timing_bad scripts/flat_timing.sh tests/cases/flat_late tests/cases/flat_late/clock.sdc
expect_failure scan_shift_bad scripts/scan_shift.sh tests/cases/top_faulty.v tests/cases/no_partition.v tests/cases/no_partition.v
expect_failure reset_x_bad scripts/reset_x.sh tests/cases/top_faulty.v tests/cases/no_partition.v tests/cases/no_partition.v
exit $failed
