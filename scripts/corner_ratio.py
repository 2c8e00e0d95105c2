#!/usr/bin/env python3
"""Delay of the clock tree's buffer cells at SS and at FF, and their ratio, from the platform's
Liberty: the rise delay at one input slew and load, interpolated in each cell's table.

usage: scripts/corner_ratio.py [SLEW_PS] [LOAD_SCALE]

A group of the top's clock tree that reaches its registers through cells that slow down more
from FF to SS than the other groups' paths comes early at FF once the tree is balanced at SS
(doc/plan.rst, Clock tree). Each cell is read with the load its drive strength would see in a
chain of like cells (LOAD_SCALE fF for each unit of drive, 1 by default), at SLEW_PS of input
slew (20 by default).
"""
import bisect
import glob
import gzip
import os
import re
import sys

LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# cell, drive (units of BUFx1), as the top's clock tree uses them (flow/tlu_top/clock.tcl)
CELLS = [("BUFx2", 2), ("BUFx4", 4), ("BUFx8", 8), ("BUFx12f", 12), ("BUFx24", 24),
         ("HB1xp67", 2), ("HB2xp67", 2), ("HB3xp67", 2), ("HB4xp67", 2)]


def rise_table(text, cell):
    start = text.find("cell (%s)" % cell)
    if start < 0:
        raise SystemExit("corner_ratio: FAIL no cell %s" % cell)
    seg = text[text.index("cell_rise", start):][:4000]
    axis1 = [float(x) for x in re.search(r'index_1 \("([^"]+)"', seg).group(1).split(",")]
    axis2 = [float(x) for x in re.search(r'index_2 \("([^"]+)"', seg).group(1).split(",")]
    body = re.search(r"values \((.*?)\);", seg, re.S).group(1)
    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', body)]
    if len(rows) != len(axis1) or any(len(row) != len(axis2) for row in rows):
        raise SystemExit("corner_ratio: FAIL table of %s does not match its axes" % cell)
    return axis1, axis2, rows


def interpolate(table, slew, load):
    axis1, axis2, rows = table

    def place(axis, value):
        k = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return k - 1, (value - axis[k - 1]) / (axis[k] - axis[k - 1])

    a, fa = place(axis1, slew)
    b, fb = place(axis2, load)
    return (rows[a][b] * (1 - fa) * (1 - fb) + rows[a + 1][b] * fa * (1 - fb)
            + rows[a][b + 1] * (1 - fa) * fb + rows[a + 1][b + 1] * fa * fb)


def main():
    slew = float(sys.argv[1]) if len(sys.argv) > 1 else 20.0
    scale = float(sys.argv[2]) if len(sys.argv) > 2 else 1.0
    texts = {}
    print("corner_ratio: rise delay at %.0f ps input slew, %.1f fF a unit of drive" % (slew, scale))
    for cell, drive in CELLS:
        for vt in ("R", "L", "SL"):
            delays = []
            for corner in ("SS", "FF"):
                key = (vt, corner)
                if key not in texts:
                    files = glob.glob(os.path.join(LIB, "asap7sc7p5t_INVBUF_%s_%s_nldm_*.lib.gz" % (VT[vt], corner)))
                    if len(files) != 1:
                        raise SystemExit("corner_ratio: FAIL no single INVBUF Liberty for %s %s in %s" % (VT[vt], corner, LIB))
                    texts[key] = gzip.open(files[0], "rt").read()
                table = rise_table(texts[key], "%s_ASAP7_75t_%s" % (cell, vt))
                delays.append(interpolate(table, slew, drive * scale))
            print("%-20s SS %6.1f ps  FF %6.1f ps  SS/FF %.2f" % ("%s_%s" % (cell, vt), delays[0], delays[1], delays[0] / delays[1]))


if __name__ == "__main__":
    main()
