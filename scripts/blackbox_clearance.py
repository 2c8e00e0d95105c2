"""The top's own layout below M7 keeps clear of the black boxes inside its partitions.

usage: $PYTHON_EXE scripts/blackbox_clearance.py TOP_GDS LAYER_TECH BLACK_BOX_LEF...

The register files are black boxes: their cells are empty in every GDS. The fetch partitions'
GDS carries M4 over their supply pins (scripts/blackbox_pins.py), so that the partition's vias
onto those pins no longer break M4.W.3 where the GDS is read without the pins, as at the top
(runs 113 to 118, 401 to 405); their signal pins and obstructions stay undrawn. The partition's
own run has judged everything near a black box, and that holds at the top as long as the top
draws nothing within 0.2 um of one on the layers of its LEF or on the vias just above and below
them (the technology's spacings are 0.018 to 0.124 um), which this checks.
"""
import re
import sys

import klayout.db as db

from klayout_tech import layer_map

CLEARANCE_UM = 0.2


def lef_size(lef_file):
    text = open(lef_file).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not macro or not size:
        sys.exit(f"blackbox_clearance: FAIL: no MACRO or SIZE in {lef_file}")
    return macro.group(1), (float(size.group(1)), float(size.group(2)))


def lef_layers(lef_file):
    metals = {int(number) for number in re.findall(r"LAYER M(\d+) ;", open(lef_file).read())}
    vias = {number for metal in metals for number in (metal - 1, metal)}
    return [f"M{number}" for number in sorted(metals)] + [f"V{number}" for number in sorted(vias)]


def main():
    if len(sys.argv) < 4:
        sys.exit("blackbox_clearance: FAIL: usage: blackbox_clearance.py TOP_GDS LAYER_TECH BLACK_BOX_LEF...")
    gds, tech = sys.argv[1], sys.argv[2]
    numbers = layer_map(tech, "blackbox_clearance")
    sizes = dict(lef_size(name) for name in sys.argv[3:])
    layers = sorted({layer for name in sys.argv[3:] for layer in lef_layers(name)})

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu
    clearance = round(CLEARANCE_UM / dbu)

    # Black boxes below the top's own cell, at any depth, by their LEF outlines
    areas = db.Region()
    count = 0
    for name, (width, height) in sizes.items():
        if not layout.has_cell(name):
            continue
        outline = db.Box(0, 0, round(width / dbu), round(height / dbu))
        for path in top.begin_instances_rec().each():
            if path.inst_cell().name != name:
                continue
            trans = path.trans() * path.inst_trans()
            areas.insert(outline.transformed(trans).enlarged(clearance, clearance))
            count += 1
    if count == 0:
        sys.exit(f"blackbox_clearance: FAIL: no instance of {', '.join(sorted(sizes))} in {top.name}")
    areas.merge()
    print(f"blackbox_clearance: {count} black boxes in {top.name}, each taken {CLEARANCE_UM} um wider")

    # The top's own shapes: everything outside the cells that hold a black box
    holders = set()
    for path in top.begin_instances_rec().each():
        if path.inst_cell().name in sizes:
            holders.add(path.cell_index())
    failed = 0
    for name in layers:
        index = layout.find_layer(*numbers[name])
        if index is None:
            print(f"blackbox_clearance: {name}: no shapes in the GDS")
            continue
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells(list(holders))
        near = db.Region(shapes) & areas
        print(f"blackbox_clearance: {name}: {near.count()} shapes of the top near a black box")
        for box in list(near.each())[:5]:
            bbox = box.bbox()
            print(f"blackbox_clearance:   {name} ({bbox.left * dbu:.3f}, {bbox.bottom * dbu:.3f}) "
                  f"({bbox.right * dbu:.3f}, {bbox.top * dbu:.3f})")
        failed += near.count()
    verdict = "PASS" if failed == 0 else f"FAIL: {failed} shapes"
    print(f"blackbox_clearance: {verdict}")
    sys.exit(0 if failed == 0 else 1)


main()
