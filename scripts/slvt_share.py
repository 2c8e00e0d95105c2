#!/usr/bin/env python3
# SLVT share of the standard cells in a netlist: slvt_share.py NETLIST.v [LIMIT_PCT]
import re
import sys

path = sys.argv[1]
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 28.0

# Kit cells end in their flavour (_R, _L, _SL); fill, decap and taps are left out
cell = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL|SRAM))\s+\S+\s*\(", re.MULTILINE)
ignored = re.compile(r"^(FILLER|DECAP|TAPCELL)")

counts = {}
with open(path) as file:
    for match in cell.finditer(file.read()):
        if ignored.match(match.group(1)):
            continue
        counts[match.group(2)] = counts.get(match.group(2), 0) + 1
total = sum(counts.values())
if total == 0:
    sys.exit(f"slvt_share: no kit cells found in {path}")

share = 100.0 * counts.get("SL", 0) / total
print(f"slvt_share: {path}: {total} cells, " + ", ".join(f"{flavour} {count}" for flavour, count in sorted(counts.items())))
print(f"slvt_share: {'PASS' if share <= limit else 'FAIL'}: SLVT {share:.1f}% against at most {limit:.0f}%")
sys.exit(0 if share <= limit else 1)
