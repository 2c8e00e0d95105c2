#!/bin/bash
# Insertion delay and skew of clk through the partitions on flat timing, at SS and FF
# usage: scripts/clock_insertion.sh [LEVELS [SDC...]]   (see scripts/flat_timing.sh)
set -u
cd "$(dirname "$0")/.."
levels=${1:-build/signoff}
shift
sdc=${*:-constraints/tlu_top.sdc}
work=build/clock_insertion
mkdir -p $work
scripts/final_netlist.sh $levels $work/netlists || exit 1
export NETLISTS=$work/netlists

failed=0
for corner in SS FF; do
    log=$work/$corner.log
    CORNER=$corner LEVELS=$levels SDC="$sdc" sta -no_init -threads 4 -exit scripts/clock_insertion.tcl > $log 2>&1
    grep '^clock_insertion:' $log || echo "clock_insertion: $corner gave no result (log in $log)"
    grep -q "^clock_insertion: $corner: insertion .*: PASS$" $log || failed=1
done
echo "clock_insertion: $([ $failed = 0 ] && echo PASS || echo FAIL) (logs in $work)"
exit $failed
