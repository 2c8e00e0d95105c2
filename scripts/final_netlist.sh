#!/bin/bash
# Netlists of the three levels from sign-off's final DEF where its layout folder has no final.v
# usage: scripts/final_netlist.sh LEVELS WORK   (writes WORK/LEVEL.v; FETCH_VIEWS and SLICE_VIEWS name the
# partitions' LEF folders where they are not the partitions' own results)
set -u
levels=$1
work=$2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
mkdir -p $work
kit="$platform/asap7_tech_1x_201209.lef $(ls $platform/asap7sc7p5t_28_*_1x_220121a.lef | tr '\n' ' ') $platform/fakeregfile_128x64.lef $platform/fakeregfile_64x64.lef"
fetch_views=${FETCH_VIEWS:-build/flow/tlu_fetch/results/asap7/tlu_fetch/base}
slice_views=${SLICE_VIEWS:-build/flow/tlu_slice/results/asap7/tlu_slice/eco}
partitions="$fetch_views/tlu_fetch.lef $slice_views/tlu_slice.lef"
for level in tlu_slice tlu_fetch tlu_top; do
    [ -f $levels/$level/layout/final.v ] && continue
    def=$levels/$level/layout/final.def
    if [ ! -f $def ]; then
        echo "final_netlist: no $levels/$level/layout/final.v or final.def"
        exit 1
    fi
    [ $work/$level.v -nt $def ] && continue
    lefs=$kit
    [ $level = tlu_top ] && lefs="$kit $partitions"
    DEF=$def LEFS="$lefs" OUTPUT=$work/$level.v openroad -no_init -exit scripts/final_netlist.tcl > $work/$level.log 2>&1 \
        || { echo "final_netlist: $level failed (log in $work/$level.log)"; exit 1; }
done
