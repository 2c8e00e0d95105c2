#!/bin/bash
# Scan shift through all 24 chains of the final netlists, in Verilator with the kit's cells
# usage: scripts/scan_shift.sh [TOP FETCH SLICE [WORK]]   netlists, by default sign-off's final ones
set -u
cd "$(dirname "$0")/.."
check=scan_shift
source scripts/netlist_models.sh

# Scan flops in the whole design: the top's own, the fetch partition's and four slices'
count() { grep -cE '^ *SDF[HL]x[0-9]_ASAP7_75t_[A-Z]+ ' $1; }
flops=$(( $(count $top) + $(count $fetch) + 4 * $(count $slice) ))
echo "scan_shift: $flops scan flops in $top, $fetch and four copies of $slice"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
    -Mdir $work/obj -o scan_shift tb/scan_shift_tb.sv tb/icg_models.v $work/cells.v $work/physical.v \
    rtl/sram/fakeregfile_128x64.v rtl/sram/fakeregfile_64x64.v $top $fetch $slice > $work/build.log 2>&1
if [ $? -ne 0 ]; then
    tail -20 $work/build.log
    echo "scan_shift: FAIL: the netlist did not build (log in $work/build.log)"
    exit 1
fi
$work/obj/scan_shift +expected_flops=$flops | tee $work/run.log | grep '^scan_shift'
grep -q '^scan_shift: PASS' $work/run.log
