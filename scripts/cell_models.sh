#!/bin/bash
# Simulation models of the kit's cells from their slow-corner Liberty: scripts/cell_models.sh OUT.v
# The clock-gating cells are left out by read_liberty; tb/icg_models.v models them.
set -eu
out=$1
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=""
for threshold in R L SL; do
    name=$threshold
    [ $threshold = R ] && name=RVT
    [ $threshold = L ] && name=LVT
    [ $threshold = SL ] && name=SLVT
    for group in AO INVBUF OA SEQ SIMPLE; do
        for lib in $lib_dir/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib*; do
            libs="$libs read_liberty -ignore_miss_func $lib;"
        done
    done
done
mkdir -p "$(dirname "$out")"
yosys -q -p "$libs write_verilog -noattr $out"
if ! grep -q "^module SDFHx1_ASAP7_75t_R" "$out"; then
    echo "cell_models: no scan flop model in $out"
    exit 1
fi
