"""Read a routed DEF of ofp into KLayout with the kit's LEFs, for the picture scripts."""
import os
import sys

import klayout.db as db


def read_routed_def(definition):
    if not os.path.exists(definition):
        sys.exit(f"no DEF {definition}")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
        os.path.join(sram, name + ".lef")
        for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")
    ]
    layout = db.Layout()
    layout.read(definition, options)
    return layout
