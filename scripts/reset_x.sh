#!/bin/bash
# Four-state reset simulation of the netlists in Icarus: no control output unknown after reset
# usage: scripts/reset_x.sh [TOP FETCH SLICE [WORK]]   netlists, by default sign-off's final ones
set -u
cd "$(dirname "$0")/.."
check=reset_x
source scripts/netlist_models.sh

# The RTL of the fetch partition does not build in Icarus (unpacked array parameters), so the
# netlists are simulated.
iverilog -g2012 -s reset_x_tb -o $work/reset_x.vvp tb/reset_x_tb.sv tb/icg_models.v $work/cells.v $work/physical.v \
    rtl/sram/fakeregfile_128x64.v rtl/sram/fakeregfile_64x64.v $top $fetch $slice > $work/build.log 2>&1
if [ $? -ne 0 ]; then
    tail -20 $work/build.log
    echo "reset_x: FAIL: the netlist did not build (log in $work/build.log)"
    exit 1
fi
vvp -n $work/reset_x.vvp | tee $work/run.log | grep '^reset_x' | tail -20
grep -q '^reset_x: PASS' $work/run.log
