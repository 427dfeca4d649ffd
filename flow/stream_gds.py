import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1], sys.argv[2]
top = "mmr_frontend"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the platform's layer map puts pin shapes on datatype 2 and labels on 25
tech = db.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
# absolute LEF paths, because the technology's relative ones count from the DEF's folder
config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                    os.path.join(sram, "lef", sram_master + ".lef")]
config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cell abstracts give way to the kit's layouts; vias made from the LEF stay
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
layout.read(os.path.join(sram, "gds", sram_master + ".gds"))

stream = db.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# the SRAM's bit-cell periphery cells are empty in the kit's own layout
empty_in_kit = re.compile(r"RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and cell.name != top and not empty_in_kit.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed under {top}")
        errors += 1
print(f"cells {stream.cells()}, top {top}")
if errors:
    sys.exit(1)
stream.write(gds_file)
