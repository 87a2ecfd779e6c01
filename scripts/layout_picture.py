import os
import sys

import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_def import read_routed_def  # noqa: E402

definition, picture = sys.argv[1], sys.argv[2]

# lef and def
layout = read_routed_def(definition)

# render
view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1100, 800)
