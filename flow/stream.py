# ==========================================================================
# stream.py : GDS of the final DEF with the kit's cell layouts
# ==========================================================================

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
macros = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# The SRAM layouts hold bit cell placeholders that are empty by design
empty_allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")

# --------------------------------------------------------------------------
# DEF with the kit's LEF
# --------------------------------------------------------------------------

# LEF paths in a .lyt count from the DEF's folder, and a missing LEF costs
# the vias with only a warning, so the paths are given here in full
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell("ctc")

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# Cells keep their name and lose their LEF view, then take the kit's GDS
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

gds_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
gds_files += [os.path.join(platform, "gds", f"{macro}.gds") for macro in macros]
for path in gds_files:
    layout.read(path)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell("ctc").copy_tree(top)

# --------------------------------------------------------------------------
# Checks and output
# --------------------------------------------------------------------------

errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not empty_allowed.match(cell.name):
        print(f"FLOW ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != "ctc" and cell.parent_cells() == 0:
        print(f"FLOW ERROR: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

stream.write(gds_file)
print(f"FLOW GDS {gds_file}, {stream.cells()} cells")
