#!/bin/bash
# Flat timing of the whole hierarchy in sta, every mode at SS and FF, setup and hold
# usage: scripts/flat_timing.sh [LEVELS [SDC...]]   LEVELS holds LEVEL/layout/final.v and
# LEVEL/parasitics/CORNER.spef for tlu_top, tlu_fetch and tlu_slice (default: sign-off's output)
set -u
cd "$(dirname "$0")/.."
levels=${1:-build/signoff}
shift
sdc_func=${*:-constraints/tlu_top.sdc}
sdc_shift=${*:-constraints/shift.sdc constraints/tlu_top.sdc}
work=build/flat_timing
mkdir -p $work
scripts/final_netlist.sh $levels $work/netlists || exit 1
export NETLISTS=$work/netlists

failed=0
for mode in func shift; do
    sdc=$sdc_func
    [ $mode = shift ] && sdc=$sdc_shift
    for corner in SS FF; do
        log=$work/${mode}_$corner.log
        MODE=$mode CORNER=$corner LEVELS=$levels SDC="$sdc" sta -no_init -threads 4 -exit scripts/flat_timing.tcl > $log 2>&1
        line=$(grep '^flat_timing:' $log)
        echo "${line:-flat_timing: $mode $corner gave no result (log in $log)}"
        set -- $line
        if [ "${4:-}" != setup_wns_ps ] || awk -v setup="$5" -v hold="$9" 'BEGIN { exit !(setup < 0 || hold < 0) }'; then
            failed=1
        fi
        # scan_en's tree in shift: one line for the top and each of the five partition instances
        if [ $mode = shift ]; then
            grep '^scan_enable:' $log
            levels_seen=$(grep -c '^scan_enable:' $log)
            if [ "$levels_seen" -ne 6 ]; then
                echo "scan_enable: $corner gave $levels_seen of 6 levels (log in $log)"
                failed=1
            elif grep '^scan_enable:' $log | awk '{ if ($7 < 0 || $9 < 0) bad = 1 } END { exit !bad }'; then
                failed=1
            fi
        fi
    done
done
echo "flat_timing: $([ $failed = 0 ] && echo PASS || echo FAIL) (logs in $work)"
exit $failed
