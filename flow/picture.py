# ==============================================================================
# picture.py
# Layout picture of a placed or routed DEF
# ==============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"),
    os.path.join(sram_lef, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
]
lefdef.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines, SRAMs and the upper supply layers only
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else layer.name
    text = layer.source
    keep = any(key in text for key in ("OUTLINE", "Metal4", "TopMetal1", "TopMetal2", "PIN"))
    layer.visible = keep

view.zoom_fit()
view.save_image(png_file, 1400, 720)
print("wrote", png_file)
