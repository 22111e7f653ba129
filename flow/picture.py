# ==============================================================================
# picture.py
# Layout picture of a placed or routed DEF
# ==============================================================================

import os
import re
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

# Region outlines from the DEF, drawn as frames
with open(def_file) as handle:
    text = handle.read()
regions = re.findall(r"^\s*-\s+(\S+)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\+\s+TYPE\s+FENCE",
                     text, re.MULTILINE)
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE).group(1))
if not regions:
    sys.exit("no fence region in " + def_file)
cellview = view.cellview(0)
layout = cellview.layout()
region_layer = layout.layer(db.LayerInfo(1000, 0))
for name, x1, y1, x2, y2 in regions:
    box = db.DBox(int(x1) / units, int(y1) / units, int(x2) / units, int(y2) / units)
    cellview.cell.shapes(region_layer).insert(box)
    print("region", name, box)
frame = lay.LayerPropertiesNode()
frame.source = "1000/0@1"
frame.frame_color = 0xD00000
frame.fill_color = 0xD00000
frame.dither_pattern = 1
frame.width = 3
view.insert_layer(view.end_layers(), frame)

view.zoom_fit()
view.save_image(png_file, 1400, 720)
print("wrote", png_file)
