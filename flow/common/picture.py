"""Placement picture of a partition: cells coloured by top-level module, macros, pins."""
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1:3]

# Shapes dumped by report_place.tcl: kind, group, box in nm
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
layers = {}
for line in open(shapes_file):
    kind, group, x0, y0, x1, y1 = line.split()
    key = (kind, group)
    if key not in layers:
        layers[key] = len(layers) + 1
        layout.layer(db.LayerInfo(layers[key], 0, f"{kind}:{group}"))
    top.shapes(layout.layer(db.LayerInfo(layers[key], 0, f"{kind}:{group}"))).insert(db.Box(int(x0), int(y0), int(x1), int(y1)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, True)
view.cellview(index).cell = top

# One colour for each module; the die and core as frames, macros hatched, pins solid
palette = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x7f7f7f, 0xbcbd22, 0x17becf]
modules = sorted(group for kind, group in layers if kind == "cell")
for (kind, group), number in sorted(layers.items()):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@{index + 1}"
    if kind == "cell":
        color = palette[modules.index(group) % len(palette)]
        node.dither_pattern = 0
    elif kind == "macro":
        color = 0x303030
        node.dither_pattern = 5
    elif kind == "pin":
        color = 0xd00000
        node.dither_pattern = 0
    else:
        color = 0x000000
        node.dither_pattern = 1
    node.frame_color = color
    node.fill_color = color
    node.name = f"{kind} {group}"
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1000, int(1000 * layout.dbu * top.bbox().height() / (layout.dbu * top.bbox().width())) + 20)
print("modules:", ", ".join(f"{name} #{palette[i % len(palette)]:06x}" for i, name in enumerate(modules)))
