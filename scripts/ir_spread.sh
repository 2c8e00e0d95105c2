#!/bin/bash
# Static drop of the top's grid, each partition's power spread along its M6 supply pins
# usage: scripts/ir_spread.sh TOP_SIGNOFF FETCH_REPORT SLICE_REPORT LIMITS [WORK]
#   TOP_SIGNOFF: a sign-off folder of the top (layout/final.odb, power/instances.tsv)
#   FETCH_REPORT, SLICE_REPORT: the partitions' own sign-off report.json, for their power
#   LIMITS: the top's limits file, for ir_drop_pct
set -u
cd "$(dirname "$0")/.."
if [ $# -lt 4 ]; then
    echo "ir_spread: FAIL: usage: scripts/ir_spread.sh TOP_SIGNOFF FETCH_REPORT SLICE_REPORT LIMITS [WORK]"
    exit 1
fi
top=$1
fetch_report=$2
slice_report=$3
limits=$4
work=${5:-build/ir_spread}
setrc=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/setRC.tcl
volts=0.7

for file in $top/layout/final.odb $top/power/instances.tsv $fetch_report $slice_report $limits $setrc; do
    if [ ! -f $file ]; then
        echo "ir_spread: FAIL: no $file"
        exit 1
    fi
done
rm -rf $work
mkdir -p $work

# Partition power from each partition's own run, limit from the top's limits
read -r fetch_mw slice_mw limit <<< "$(python3 - $fetch_report $slice_report $limits <<'EOF'
import json, sys, tomllib
fetch = json.load(open(sys.argv[1]))["figures"]["power_mw"]
slice_ = json.load(open(sys.argv[2]))["figures"]["power_mw"]
limit = tomllib.load(open(sys.argv[3], "rb"))["limits"]["ir_drop_pct"]
print(fetch, slice_, limit)
EOF
)"
if [ -z "${limit:-}" ]; then
    echo "ir_spread: FAIL: no partition power or no ir_drop_pct"
    exit 1
fi
echo "ir_spread: partitions at tlu_fetch $fetch_mw mW, tlu_slice $slice_mw mW; limit $limit%"

failed=0
for net in VDD VSS; do
    log=$work/$net.log
    IR_STEP=pieces ODB=$top/layout/final.odb NET=$net PARTITION_MW="tlu_fetch $fetch_mw tlu_slice $slice_mw" WORK=$work \
        openroad -exit -no_init -no_splash -threads 1 scripts/ir_spread.tcl > $log 2>&1 &&
    IR_STEP=solve NET=$net POWER=$top/power/instances.tsv SETRC=$setrc VOLTS=$volts WORK=$work \
        openroad -exit -no_init -no_splash -threads 1 scripts/ir_spread.tcl >> $log 2>&1
    status=$?
    grep '^ir_spread:' $log
    if [ $status -ne 0 ] || [ ! -s $work/$net.voltage.csv ]; then
        echo "ir_spread: $net: FAIL: the analysis stopped (log in $log)"
        failed=1
        continue
    fi
    python3 - $work/$net.voltage.csv $net $volts $limit <<'EOF' || failed=1
import csv, sys
path, net, volts, limit = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
supply = volts if net == "VDD" else 0.0
worst = {}
with open(path) as f:
    rows = csv.reader(f)
    next(rows)
    for name, _, _, x, y, voltage in rows:
        group = name.split("_piece")[0] if "_piece" in name else "top cells"
        drop = abs(float(voltage) - supply) / volts * 100
        if drop > worst.get(group, (-1,))[0]:
            worst[group] = (drop, x, y)
if not worst:
    print(f"ir_spread: {net}: FAIL: no voltages in {path}")
    sys.exit(1)
for group, (drop, x, y) in sorted(worst.items()):
    print(f"ir_spread: {net}: {group} {drop:.2f}% at ({x}, {y})")
drop = max(value[0] for value in worst.values())
verdict = "PASS" if drop <= limit else f"FAIL: over {limit}%"
print(f"ir_spread: {net}: worst {drop:.2f}%: {verdict}")
sys.exit(0 if drop <= limit else 1)
EOF
done
echo "ir_spread: $([ $failed = 0 ] && echo PASS || echo FAIL) (logs in $work)"
exit $failed
