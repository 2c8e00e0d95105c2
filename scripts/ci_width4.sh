#!/bin/bash
# CI's part for the slices' code at PIXELS_PER_CYCLE = 4: the top's bench with its slices built at
# 4 (scripts/bench_width4.sh), then once on a bad input, a copy of the slice's RTL that drives the
# macros' 256-bit write data with the 128-bit row at the low pair alone (the condition of
# g_word_data inverted), on which the check must fail
set -u
cd "$(dirname "$0")/.."
status=0

if scripts/bench_width4.sh build/ci/bench_width4 > build/ci/bench_width4.log 2>&1; then
    tail -1 build/ci/bench_width4.log
    echo "ci: PASS the top's bench with the slices at PIXELS_PER_CYCLE = 4"
else
    tail -15 build/ci/bench_width4.log
    echo "ci: FAIL the top's bench with the slices at PIXELS_PER_CYCLE = 4 (log in build/ci/bench_width4.log)"
    status=1
fi

# The bad input, made from the RTL as it is; it must differ from it in exactly one line
fault=build/ci/bench_width4_fault
rm -rf $fault
mkdir -p $fault
perl -pe 's/^(\s*)if \(PIXELS_PER_CYCLE == 8\) begin : g_word_data$/$1if (!(PIXELS_PER_CYCLE == 8)) begin : g_word_data/' \
    rtl/slice/tlu_slice.sv > $fault/tlu_slice.sv
changed=$(diff rtl/slice/tlu_slice.sv $fault/tlu_slice.sv | grep -c '^>')
if [ "$changed" -ne 1 ]; then
    echo "ci: FAIL bench_width4's bad input: the fault changed $changed lines of rtl/slice/tlu_slice.sv, 1 wanted"
    exit 1
fi
scripts/bench_width4.sh $fault/work $fault/tlu_slice.sv > $fault.log 2>&1
if [ $? -ne 0 ] && grep -q '^bench_width4: FAIL: .* runs failed' $fault.log; then
    tail -1 $fault.log
    echo "ci: PASS bench_width4 fails on its bad input"
else
    tail -5 $fault.log
    echo "ci: FAIL bench_width4 did not fail on its bad input as a bench run (log in $fault.log)"
    status=1
fi
exit $status
