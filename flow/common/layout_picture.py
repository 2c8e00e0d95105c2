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

# Routing layers M2 to M6 and the die outline, so the wiring shows over the cells
shown = {(20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (235, 0), (100, 0)}
layout = view.cellview(0).layout()
for node in view.each_layer():
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    node.visible = info is not None and (info.layer, info.datatype) in shown
view.zoom_fit()
box = view.box()
view.save_image(png_file, 900, int(900 * box.height() / box.width()))
