"""Routed layout picture of a partition from its GDS."""
import sys

import klayout.db as db
import klayout.lay as lay

gds_file, png_file = sys.argv[1:3]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(gds_file, True)
view.max_hier()
view.add_missing_layers()

# Signal layers M3 to M5 and the die outline; the M2 rails and M6 straps would cover the rest
shown = {(30, 0), (40, 0), (50, 0), (235, 0), (100, 0)}
layout = view.cellview(0).layout()
for node in view.each_layer():
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in shown
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
view.save_image(png_file, 900, int(900 * box.height() / box.width()))
