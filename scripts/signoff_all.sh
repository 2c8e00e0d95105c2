#!/bin/bash
# Sign-off of the whole design: make signoff [SIGNOFF_JOBS=N] [SIGNOFF_RECORD=1]
# With SIGNOFF_RECORD=1 every sign-off run renews its level's figures in runs/signoff.csv (--record),
# to be read and committed after the run.
set -u
cd "$(dirname "$0")/.."
jobs=${1:-4}
top_jobs=${TOP_JOBS:-7}
record=${SIGNOFF_RECORD:+--record}
out=build/signoff
mkdir -p $out
summary=$out/summary.tsv
: > $summary
rm -f $out/kept.txt

row() {
    printf '%s\t%s\t%s\n' "$1" "$2" "$3" >> $summary
}

# Run a check into its own folder; the verdict is its exit status, with its last PASS or FAIL line
check() {
    name=$1
    shift
    prefix=${name%_r[12]}
    prefix=${prefix%%_tlu_*}
    rm -rf $out/$name
    mkdir -p $out/$name
    "$@" > $out/$name/$name.log 2>&1
    status=$?
    line=$(grep -E "^$prefix.*(PASS|FAIL)" $out/$name/$name.log | tail -1)
    row $name "$([ $status -eq 0 ] && echo PASS || echo FAIL)" "${line:-no result line} (log in $out/$name)"
}

# Every level through GDS and views, ECO and revision two included where their stages exist.
# The three partitions build side by side; their sign-off runs then start, one after another,
# while the two tops build side by side (revision two waits for revision one's floorplan). A
# top's sign-off run reads the partitions' reports, so it starts when they are written and its
# own hand-off entry is, without waiting for the other top: revision one's then runs beside
# revision two's ECO, which is about an hour behind.
# Threads: partitions 3 x 4, then tops 8 + 4 (6 in revision two's ECO) beside one partition
# sign-off run, then each top's sign-off run on TOP_JOBS, 7 by default, so that both fit on 15 cores.
make --no-print-directory -k -j 3 handoff-partitions > $out/build_partitions.log 2>&1
partitions=$?

# Sign-off of one configuration into its own folder, with its verdict in a file of its own.
# SIGNOFF_KEEP names configurations whose sign-off run in build/signoff is kept as it is, for
# finishing an interrupted make signoff; the table of verdicts says which were kept.
run_config() {
    name=$(basename $1 .toml)
    if [[ " ${SIGNOFF_KEEP:-} " == *" $name "* ]] && [ -f $out/$name.verdict ]; then
        echo "$name" >> $out/kept.txt
        return
    fi
    signoff run $1 -j ${2:-$jobs} $record --out $out/$name > $out/$name.log 2>&1
    grep -oE '^SIGNOFF [A-Z]+' $out/$name.log | tail -1 > $out/$name.verdict
}
configs=$(ls signoff/*.toml | grep -v '\.limits\.toml$' | sort)
partition_configs=$(echo "$configs" | grep -v tlu_top)
top_configs=$(echo "$configs" | grep tlu_top)
rm -f $out/partitions.signed
( for config in $partition_configs; do run_config $config; done; touch $out/partitions.signed ) &
partition_signoff=$!

# A top's hand-off entry is written last of its stages, and written anew by every make, so an
# entry left by an earlier make signoff is removed first
top_entry() {
    case $1 in
        tlu_top) echo build/handoff/r1/tlu_top/manifest.txt ;;
        tlu_top_r2) echo build/handoff/r2/tlu_top_r2/manifest.txt ;;
    esac
}
for config in $top_configs; do
    rm -f "$(top_entry $(basename $config .toml))"
done
make --no-print-directory -k -j 2 handoff-entries > $out/build.log 2>&1 &
build=$!

# Each top's sign-off starts when its entry and the partitions' sign-off runs are done; it
# doesn't start if the make ends without its entry
top_signoff() {
    name=$(basename $1 .toml)
    entry=$(top_entry $name)
    while [ ! -f "$entry" ] && kill -0 $build 2> /dev/null; do
        sleep 60
    done
    [ -f "$entry" ] || return
    while [ ! -f $out/partitions.signed ] && kill -0 $partition_signoff 2> /dev/null; do
        sleep 60
    done
    run_config $1 $top_jobs
}
top_signoffs=
for config in $top_configs; do
    top_signoff $config &
    top_signoffs="$top_signoffs $!"
done
wait $build
status=$?
row build "$([ $partitions -eq 0 ] && [ $status -eq 0 ] && echo PASS || echo FAIL)" \
    "make -k handoff-partitions, then handoff-entries (logs in $out/build_partitions.log, $out/build.log)"
if [ -f build/handoff/manifest.txt ]; then
    absent=$(grep -c '^absent' build/handoff/manifest.txt)
    row handoff "$([ $absent -eq 0 ] && echo PASS || echo FAIL)" "$absent entries absent (build/handoff/manifest.txt)"
else
    row handoff FAIL "no build/handoff/manifest.txt"
fi

wait $partition_signoff $top_signoffs
for level in tlu_slice tlu_fetch tlu_top tlu_fetch_r2 tlu_top_r2; do
    [ -f signoff/$level.toml ] || row $level FAIL "no signoff/$level.toml"
done
for config in $partition_configs $top_configs; do
    name=$(basename $config .toml)
    verdict=$(cat $out/$name.verdict 2> /dev/null)
    kept=$(grep -qx "$name" $out/kept.txt 2> /dev/null && echo ", kept from an earlier run (SIGNOFF_KEEP)")
    row $name "$([ "$verdict" = "SIGNOFF PASS" ] && echo PASS || echo FAIL)" "${verdict:-no verdict} (log in $out/$name.log$kept)"
done

# The project's own checks of each revision
for revision in r1 r2; do
    top=tlu_top
    fetch=tlu_fetch
    if [ $revision = r2 ]; then
        top=tlu_top_r2
        fetch=tlu_fetch_r2
    fi
    if [ ! -d $out/$top ] || [ ! -d $out/$fetch ]; then
        row own_$revision FAIL "no sign-off run of $top and $fetch, so scan shift, reset, flat timing and clock insertion did not run"
        continue
    fi
    netlists="$out/$top/layout/final.v $out/$fetch/layout/final.v $out/tlu_slice/layout/final.v"
    check scan_shift_$revision scripts/scan_shift.sh $netlists $out/scan_shift_$revision/work
    check reset_x_$revision scripts/reset_x.sh $netlists $out/reset_x_$revision/work

    # Flat timing reads the three levels by their revision one names
    levels=$out/levels_$revision
    rm -rf $levels
    mkdir -p $levels
    ln -s ../$top $levels/tlu_top
    ln -s ../$fetch $levels/tlu_fetch
    ln -s ../tlu_slice $levels/tlu_slice
    check flat_timing_$revision scripts/flat_timing.sh $levels
    cp -r build/flat_timing $out/flat_timing_$revision/work 2> /dev/null
    check clock_insertion_$revision scripts/clock_insertion.sh $levels
    cp -r build/clock_insertion $out/clock_insertion_$revision/work 2> /dev/null

    # The top's drop with each partition's power spread along its pins, where sign-off's IR check
    # puts it at the middle of each pin
    check ir_spread_$revision scripts/ir_spread.sh $out/$top $out/$fetch/report.json $out/tlu_slice/report.json \
        signoff/$top.limits.toml $out/ir_spread_$revision/work
done

# Floorplan, scan chains and SLVT share of each level's final database and netlist
for entry in r1/tlu_slice r1/tlu_fetch r1/tlu_top r2/tlu_fetch_r2 r2/tlu_top_r2; do
    level=${entry#*/}
    results=$(sed -n '1s/^# [a-z_0-9]* from //p' build/handoff/$entry/manifest.txt 2> /dev/null)
    if [ -z "$results" ]; then
        row floorplan_check_$level FAIL "$level is absent from the hand-off (build/handoff/manifest.txt)"
        continue
    fi
    check floorplan_check_$level openroad -python -exit scripts/floorplan_check.py $level $results/6_final.odb flow/$level/config.mk
    check slvt_share_$level python3 scripts/slvt_share.py build/handoff/$entry/$level.v
done

# Channel widths of each top, and the pins of revision two against revision one
for entry in r1/tlu_top r2/tlu_top_r2; do
    level=${entry#*/}
    results=$(sed -n '1s/^# [a-z_0-9]* from //p' build/handoff/$entry/manifest.txt 2> /dev/null)
    if [ -z "$results" ]; then
        row channel_width_$level FAIL "$level is absent from the hand-off (build/handoff/manifest.txt)"
        row blackbox_clearance_$level FAIL "$level is absent from the hand-off (build/handoff/manifest.txt)"
        continue
    fi
    check channel_width_$level openroad -python -exit scripts/channel_width.py $results/6_final.odb

    # The top's DRC reads the register files as empty cells, with only the M4 that the fetch
    # partitions' GDS draws over their supply pins (scripts/blackbox_pins.py): the top itself
    # must keep clear of them
    platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
    check blackbox_clearance_$level ${PYTHON_EXE:-python3} scripts/blackbox_clearance.py $results/6_final.gds \
        $platform/KLayout/asap7.lyt $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeregfile_64x64.lef
done
first=build/handoff/r1/tlu_top/tlu_top.pins
second=build/handoff/r2/tlu_top_r2/tlu_top_r2.pins
if [ -f $first ] && [ -f $second ]; then
    check pin_compare python3 scripts/pin_compare.py $first $second
else
    row pin_compare FAIL "no pin order of both tops in the hand-off ($first, $second)"
fi

# Verdicts
printf '\n%-30s %-7s %s\n' check verdict detail
while IFS=$'\t' read -r name verdict text; do
    printf '%-30s %-7s %s\n' "$name" "$verdict" "$text"
done < $summary
failed=$(grep -c $'\tFAIL\t' $summary)
echo "signoff: $([ $failed -eq 0 ] && echo PASS || echo "FAIL ($failed of $(wc -l < $summary) rows)")"
[ $failed -eq 0 ]
