# ============================================================================
# gds.py
# Routed DEF streamed to GDS with the kit's cells
# ============================================================================
# Run as: klayout -zz -r flow/gds.py -rd def_file=... -rd gds_file=...

import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit      = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams    = ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
top      = "pcc_demap"

# Technology with absolute LEF paths
tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file  = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                                   os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
                                  [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]
options.lefdef_config.read_lef_with_def = False

# DEF, then the cells' own layouts in place of their abstracts
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821 - set by -rd
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
           [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]:
    layout.read(gds)

# Top cell alone, with no empty or orphan cell
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))
errors = 0
for cell in result.each_cell():
    # The SRAM layouts hold empty placeholder cells of their bit kit.
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
result.write(gds_file)  # noqa: F821 - set by -rd
print(f"GDS {gds_file}: {result.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
