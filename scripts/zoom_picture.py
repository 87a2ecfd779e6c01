"""Zoomed picture of a window of a routed DEF.

usage: $PYTHON_EXE scripts/zoom_picture.py DEF PNG X0 Y0 X1 Y1 [TITLE]
Coordinates in um. Only Metal1 to Metal5 and the vias between them are drawn, so that the
wires of the routed nets show over the cells.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import read_routed_def  # noqa: E402

if len(sys.argv) < 7:
    sys.exit(__doc__)
definition, picture = sys.argv[1], sys.argv[2]
x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
title = sys.argv[7] if len(sys.argv) > 7 else ""
layout = read_routed_def(definition)

shown = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5")
colours = {"Metal1": 0x3050ff, "Metal2": 0xe03030, "Metal3": 0x20a020, "Metal4": 0xd0a000, "Metal5": 0xa030c0}
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.max_hier()
drawn = 0
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    name = layout.get_info(node.layer_index()).name if node.layer_index() >= 0 else ""
    base = name.split(".")[0]
    visible = base in shown and ".PIN" not in name and "LABEL" not in name and "OBS" not in name
    node.visible = visible
    if visible:
        drawn += 1
        if base in colours:
            node.fill_color = colours[base]
            node.frame_color = colours[base]
        else:
            node.fill_color = 0x000000
            node.frame_color = 0x000000
        view.set_layer_properties(iterator, node)
    else:
        view.set_layer_properties(iterator, node)
    iterator.next()
if drawn == 0:
    sys.exit("zoom_picture: no routing layer found in the layout")
view.zoom_box(db.DBox(x0, y0, x1, y1))
view.save_image(picture, 800, 800)
print(f"zoom_picture: {picture} of ({x0}, {y0}) to ({x1}, {y1}) um {title}")
