"""Draw M4 over the supply pins of a partition's black boxes in its GDS.

usage: $PYTHON_EXE scripts/blackbox_pins.py IN_GDS OUT_GDS LAYER_MAP BLACK_BOX_LEF...

The register files are black boxes: the kit ships their LEF and no layout, so each is an empty
cell in the partition's GDS. The fetch partition's grid lands M4-M5 vias on their M4 supply
pins, and without the pins each via's M4 pad (0.216 x 0.096 um) stands alone, which the deck's
M4.W.3 rule (no vertical width of an even multiple of the minimum) flags wherever the GDS is
read without the black boxes' pins, as in the top's DRC (runs 113 to 118, 401 to 405). This
draws each black box's power and ground pin rectangles, as its LEF gives them but 0.144 um short
of both ends, on their layers in the partition's own top cell, placed by each instance's
transformation, and writes OUT_GDS. The shapes lie on the pins and join only the vias on them,
so they change no connection, and a register file's own layout would have metal there. The
database is not changed: the shapes are extra shapes of the GDS alone.

LAYER_MAP is the platform's KLayout technology file, whose layer map gives each LEF layer's GDS
layer and datatype. Fails on a LEF without MACRO, SIZE or supply pin, on a pin layer without a
map entry, on an unread pin line, and on a GDS with no instance of any black box.
"""
import re
import sys

import klayout.db as db

from klayout_tech import layer_map

# Each shape stops this far short of both ends of its pin: the kit's LEF puts the supply pins
# 24 nm from the signal pins at the register file's edge, under the deck's 40 nm M4 spacing.
END_UM = 0.144


def read_lef(path):
    """The macro's name and its supply pins' rectangles by layer, in um."""
    text = open(path).read()
    macro = re.search(r"^MACRO (\S+)", text, re.M)
    if not macro or not re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text):
        sys.exit(f"blackbox_pins: FAIL: no MACRO or SIZE in {path}")
    rects = []
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        if not re.search(r"USE (POWER|GROUND) ;", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                if layer is None or len(fields) != 6 or fields[5] != ";":
                    sys.exit(f"blackbox_pins: FAIL: unread line in {path}: {line.strip()}")
                rects.append((layer, tuple(float(value) for value in fields[1:5])))
    if not rects:
        sys.exit(f"blackbox_pins: FAIL: no supply pin in {path}")
    return macro.group(1), rects


gds_file, out_file, map_file = sys.argv[1:4]
layers = layer_map(map_file, "blackbox_pins")
pins = dict(read_lef(path) for path in sys.argv[4:])

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
dbu = layout.dbu
counts = {}
drawn = 0
found = top.begin_instances_rec()
while not found.at_end():
    cell = found.inst_cell()
    if cell.name in pins:
        counts[cell.name] = counts.get(cell.name, 0) + 1
        place = found.trans() * found.inst_trans()
        for layer, (left, bottom, right, top_edge) in pins[cell.name]:
            if layer not in layers:
                sys.exit(f"blackbox_pins: FAIL: no GDS layer for {layer} in {map_file}")
            index = layout.layer(*layers[layer])
            if right - left >= top_edge - bottom:
                left, right = left + END_UM, right - END_UM
            else:
                bottom, top_edge = bottom + END_UM, top_edge - END_UM
            box = db.Box(round(left / dbu), round(bottom / dbu), round(right / dbu), round(top_edge / dbu))
            top.shapes(index).insert(box.transformed(place))
            drawn += 1
    found.next()
if not counts:
    sys.exit(f"blackbox_pins: FAIL: no instance of {', '.join(pins)} in {gds_file}")
# Without the GDS's time stamps, so that the same input writes the same file
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"blackbox_pins: {drawn} supply pin shapes of "
      + ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
      + f" drawn in {top.name} of {out_file}")
