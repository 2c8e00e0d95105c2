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

# Bad inputs, each of which must fail and print the given words
expect_failure() {
    name=$1
    says=$2
    shift 2
    if "$@" > build/ci/$name.log 2>&1; then
        echo "ci: FAIL $name passed on its bad input (log in build/ci/$name.log)"
        failed=1
    elif grep -qF "$says" build/ci/$name.log; then
        echo "ci: PASS $name fails on its bad input"
    else
        echo "ci: FAIL $name did not say '$says' (log in build/ci/$name.log)"
        failed=1
    fi
}
mkdir -p build/ci
expect_failure floorplan_check_bad FAIL openroad -python -exit scripts/floorplan_check.py tlu_slice tests/cases/floorplan_bad.def tests/cases/floorplan_bad.mk
# The same settings reached through an include, as revision two's configuration reaches revision one's
expect_failure floorplan_include_bad "MAX_ROUTING_LAYER is M7" \
    openroad -python -exit scripts/floorplan_check.py tlu_slice tests/cases/floorplan_bad.def tests/cases/floorplan_include_bad.mk
# Two good chains through buffers, inverters and a functional fan-out, one open and one forked
expect_failure scan_chains_bad "chains: FAIL: 2 chains of this level's flops, 4 wanted; 4 of 7 scan flops on chains" \
    openroad -python -exit scripts/floorplan_check.py tlu_slice tests/cases/scan_chains_bad.def flow/tlu_slice/config.mk
expect_failure channel_width_bad FAIL openroad -python -exit scripts/channel_width.py tests/cases/channel_wide.def
expect_failure slvt_share_bad FAIL python3 scripts/slvt_share.py tests/cases/slvt_heavy.v
expect_failure pin_compare_bad FAIL python3 scripts/pin_compare.py tests/cases/pins_first.pins tests/cases/pins_moved.pins
expect_failure clock_insertion_bad FAIL scripts/clock_insertion.sh tests/cases/flat_late tests/cases/flat_late/clock.sdc
expect_failure flat_timing_bad FAIL scripts/flat_timing.sh tests/cases/flat_late tests/cases/flat_late/clock.sdc
# scan_en reaching the top's scan flop after its shift budget
expect_failure scan_enable_bad "scan_enable: SS top endpoints 1 setup_ps -" \
    scripts/flat_timing.sh tests/cases/scan_enable_late tests/cases/scan_enable_late/clock.sdc
# The same design with one slice net renamed in its parasitics
rm -rf build/ci/flat_names && cp -r tests/cases/flat_late build/ci/flat_names
sed -i 's/^\*D_NET d /*D_NET d_renamed /' build/ci/flat_names/tlu_slice/parasitics/*.spef
expect_failure flat_names_bad "not found in the netlist" scripts/flat_timing.sh build/ci/flat_names tests/cases/flat_late/clock.sdc
expect_failure scan_shift_bad FAIL scripts/scan_shift.sh tests/cases/top_faulty.v tests/cases/no_partition.v tests/cases/no_partition.v
expect_failure reset_x_bad FAIL scripts/reset_x.sh tests/cases/top_faulty.v tests/cases/no_partition.v tests/cases/no_partition.v
exit $failed
