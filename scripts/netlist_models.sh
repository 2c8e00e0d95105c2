# Netlists and cell models for a gate-level simulation, sourced with check set to the caller's name
top=${1:-build/signoff/tlu_top/layout/final.v}
fetch=${2:-build/signoff/tlu_fetch/layout/final.v}
slice=${3:-build/signoff/tlu_slice/layout/final.v}
work=${4:-build/$check}
mkdir -p $work

for netlist in $top $fetch $slice; do
    if [ ! -s $netlist ]; then
        echo "$check: FAIL: no netlist $netlist"
        exit 1
    fi
done
if ! scripts/cell_models.sh $work/cells.v; then
    echo "$check: FAIL: no cell models"
    exit 1
fi

# Physical cells without a model
: > $work/physical.v
for cell in $(cat $top $fetch $slice | grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' | sort -u); do
    if ! grep -q "^module $cell(" $work/cells.v && ! grep -q "TLU_ICG_MODEL($cell)" tb/icg_models.v; then
        case $cell in
        TAPCELL* | FILLER* | DECAP*) echo "module $cell(); endmodule" >> $work/physical.v ;;
        *) echo "$check: FAIL: no model for $cell"; exit 1 ;;
        esac
    fi
done
