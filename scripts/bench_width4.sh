#!/bin/bash
# The top's bench on the RTL with its four slices built at PIXELS_PER_CYCLE = 4
# Sign-off's bench runs the design as built, whose slices take the default of 8, and it may not
# override parameters, so the slices' code for 4 runs here. A copy of the top's RTL under the work
# folder gives each slice instance PIXELS_PER_CYCLE = 4; Verilator builds it with the bench and
# every other file of design.json, and each of design.json's bench runs then runs with the
# decode bound of 64 cycles a tile (+tile_decode_cycles=64) and the first clock's period. Each run
# must end in BENCH PASS with no BENCH FAIL, BENCH ERROR or $error.
# usage: scripts/bench_width4.sh [WORK [FILE ...]]   each FILE replaces design.json's file of its name
set -u
cd "$(dirname "$0")/.."
check=bench_width4
work=${1:-build/bench_width4}
shift
rm -rf "$work"
mkdir -p "$work"

fail() {
    echo "$check: FAIL: $*"
    exit 1
}

# The top's RTL with PIXELS_PER_CYCLE = 4 on each slice instance, of which there must be four
perl -pe 's/^(\s*)tlu_slice (u_slice\d) \(/$1tlu_slice #(.PIXELS_PER_CYCLE(4)) $2 (/' \
    rtl/top/tlu_top.sv > "$work/tlu_top.sv" || fail "the top's RTL could not be copied"
instances=$(grep -c 'tlu_slice #(.PIXELS_PER_CYCLE(4)) u_slice[0-3] (' "$work/tlu_top.sv")
[ "$instances" -eq 4 ] || fail "$instances slice instances given PIXELS_PER_CYCLE = 4 in the top's RTL, 4 wanted"
for file in "$@"; do
    [ -f "$file" ] || fail "no file $file"
done

# Sources, bench and runs from design.json
python3 - "$work" "$@" > "$work/design.txt" <<'EOF' || fail "design.json could not be read or a FILE names none of its files"
import json, os, sys
work = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
replace = {"tlu_top.sv": work + "/tlu_top.sv"}
for name in sys.argv[2:]:
    replace[os.path.basename(name)] = name
files = [replace.pop(os.path.basename(name), name) for name in design["files"]]
if replace:
    sys.exit("no file of design.json is named like " + " ".join(replace.values()))
print("top", bench["top"])
print("timescale", bench.get("timescale", "1ns/1ps"))
print("period", design["clocks"][0]["period_ns"])
print("files", " ".join(files + bench["files"]))
for run in bench["plusargs"]:
    print("run", run)
EOF
tb_top=$(awk '$1 == "top" {print $2}' "$work/design.txt")
timescale=$(awk '$1 == "timescale" {print $2}' "$work/design.txt")
period=$(awk '$1 == "period" {print $2}' "$work/design.txt")
files=$(awk '$1 == "files" {$1 = ""; print}' "$work/design.txt")
[ -n "$tb_top" ] && [ -n "$period" ] && [ -n "$files" ] || fail "design.json names no bench top, clock or files"

# The RTL's clock gates instantiate the kit's ICG cells, which tb/icg_models.v models; the
# memories are the register files' own models.
verilator --binary --timing -Wno-fatal -j 2 --timescale "$timescale" --top-module "$tb_top" \
    -Mdir "$work/obj" $files tb/icg_models.v rtl/sram/fakeregfile_128x64.v rtl/sram/fakeregfile_64x64.v \
    > "$work/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$work/obj/V$tb_top" ]; then
    tail -20 "$work/build.log"
    fail "the bench did not build (log in $work/build.log)"
fi

runs=0
failed=0
while read -r run; do
    name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
    log="$work/$name.log"
    timeout 120 "$work/obj/V$tb_top" $run +tile_decode_cycles=64 +period_ns=$period > "$log" 2>&1
    status=$?
    runs=$((runs + 1))
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|BENCH ERROR|%Error|Assertion failed' "$log"; then
        failed=$((failed + 1))
        echo "$check: $name failed (exit $status, log in $log):"
        grep -E 'BENCH (FAIL|ERROR)|%Error|Assertion failed' "$log" | head -2 | cut -c1-150
    else
        figure=$(grep '^FIGURE' "$log" | head -1)
        echo "$check: $name passed${figure:+ ($figure)}"
    fi
done < <(awk '$1 == "run" {$1 = ""; sub(/^ /, ""); print}' "$work/design.txt")

[ "$runs" -gt 0 ] || fail "design.json names no bench run"
[ "$failed" -eq 0 ] || fail "$failed of $runs runs failed with the slices at PIXELS_PER_CYCLE = 4"
echo "$check: PASS: $runs of $runs runs pass with the slices at PIXELS_PER_CYCLE = 4"
