"""Every DRC marker of one rule lies at a black box inside the partitions.

usage: $PYTHON_EXE scripts/blackbox_markers.py TOP_GDS VIOLATIONS RULE BLACK_BOX_LEF...

VIOLATIONS is sign-off's drc/violations.txt (one marker a line: rule, then its box in um). The
register files are black boxes, empty in every GDS, so the top's DRC reads the fetch partition's
vias onto their pins without the pins and flags them under M4.W.3 (signoff/pending,
tlu_top:drc). This places each black box by its instance in the top's GDS and its LEF size, and
passes only if every marker of RULE lies within 0.2 um of one; it fails on any marker elsewhere,
and where the file has no marker of the rule or the GDS no black box.
"""
import re
import sys

import klayout.db as db

REACH_UM = 0.2

gds_file, violations_file, rule = sys.argv[1:4]
sizes = {}
for lef_file in sys.argv[4:]:
    text = open(lef_file).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not macro or not size:
        sys.exit(f"blackbox_markers: FAIL: no MACRO or SIZE in {lef_file}")
    sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))

layout = db.Layout()
layout.read(gds_file)
dbu = layout.dbu
boxes = db.Region()
found = layout.top_cell().begin_instances_rec()
while not found.at_end():
    cell = found.inst_cell()
    if cell.name in sizes:
        width, height = sizes[cell.name]
        box = db.Box(0, 0, round(width / dbu), round(height / dbu))
        boxes.insert(box.transformed(found.trans() * found.inst_trans()))
    found.next()
if boxes.is_empty():
    sys.exit(f"blackbox_markers: FAIL: no instance of {', '.join(sizes)} in {gds_file}")

near = 0
elsewhere = []
for line in open(violations_file):
    fields = line.split()
    if not fields or fields[0] != rule:
        continue
    if len(fields) != 5:
        sys.exit(f"blackbox_markers: FAIL: unread line in {violations_file}: {line.strip()}")
    left, bottom, right, top = (round(float(value) / dbu) for value in fields[1:5])
    marker = db.Region(db.Box(left, bottom, right, top).enlarged(round(REACH_UM / dbu)))
    if (marker & boxes).is_empty():
        elsewhere.append(f"({fields[1]}, {fields[2]})")
    else:
        near += 1
print(f"blackbox_markers: {boxes.count()} black boxes; {rule}: {near} markers within {REACH_UM} um of one, "
      f"{len(elsewhere)} elsewhere{': ' + ', '.join(elsewhere[:5]) if elsewhere else ''}")
passed = near > 0 and not elsewhere
print(f"blackbox_markers: {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
