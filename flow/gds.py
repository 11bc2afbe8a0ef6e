import os
import re
import sys

import klayout.db as db

# INPUTS
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
design = os.environ["DESIGN"]
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
             os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(kit, "sg13g2_sram", "lef", f"{macro}.lef") for macro in macros]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(kit, "sg13g2_sram", "gds", f"{macro}.gds") for macro in macros]

# The SRAM views carry empty placeholder cells of the bit-cell kit.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|"
                           r"LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF files are named with absolute paths: the technology file's own LEF list counts from the DEF's
# folder, and a DEF read without the technology LEF loses its vias with only a warning. The map puts
# shapes on datatype 0, pins also on datatype 2 and pin labels on datatype 25.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["INPUT"], options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {os.environ['INPUT']}")

# CELL VIEWS
# The abstracts from LEF are emptied and filled from the kit's GDS; the vias that the DEF reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(top)

# CHECKS
errors = []
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append(f"gds: cell {cell.name} has no layout")
    if cell.name != design and cell.parent_cells() == 0:
        errors.append(f"gds: orphan cell {cell.name}")
for line in errors:
    print(line)
if errors:
    sys.exit(1)

final.write(os.environ["OUTPUT"])
print(f"gds: {final.cells()} cells written to {os.environ['OUTPUT']}")
