#!/bin/bash
# Four-state reset simulation of the netlists in Icarus: no control output unknown after reset
# usage: scripts/reset_x.sh [TOP FETCH SLICE [WORK]]   netlists, by default sign-off's final ones
set -u
cd "$(dirname "$0")/.."
top=${1:-build/signoff/tlu_top/layout/final.v}
fetch=${2:-build/signoff/tlu_fetch/layout/final.v}
slice=${3:-build/signoff/tlu_slice/layout/final.v}
work=${4:-build/reset_x}
mkdir -p $work

for netlist in $top $fetch $slice; do
    if [ ! -s $netlist ]; then
        echo "reset_x: FAIL: no netlist $netlist"
        exit 1
    fi
done
if ! scripts/cell_models.sh $work/cells.v; then
    echo "reset_x: FAIL: no cell models"
    exit 1
fi

# Physical cells without a model
: > $work/physical.v
for cell in $(cat $top $fetch $slice | grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' | sort -u); do
    if ! grep -q "^module $cell(" $work/cells.v && ! grep -q "TLU_ICG_MODEL($cell)" tb/icg_models.v; then
        case $cell in
        TAPCELL* | FILLER* | DECAP*) echo "module $cell(); endmodule" >> $work/physical.v ;;
        *) echo "reset_x: FAIL: no model for $cell"; exit 1 ;;
        esac
    fi
done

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
