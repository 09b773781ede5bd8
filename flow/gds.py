# ============================================================================
# gds.py : GDS of the routed block from its DEF
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--allow-empty", default="", help="cells that may have no layout (regular expression)")
parser.add_argument("def_file")
parser.add_argument("gds_file")
arguments = parser.parse_args()
def_file = arguments.def_file
gds_file = arguments.gds_file
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Layer map and DEF options of the platform
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    os.path.join(platform, "lef", name)
    for name in (
        "asap7_tech_1x_201209.lef",
        "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram_256x128.lef",
    )
]
lefdef.read_lef_with_def = False

# Cell layouts
cell_layouts = []
for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout = db.Layout()
    layout.read(os.path.join(platform, "gds", name))
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

# Block
block = db.Layout()
block.read(def_file, options)
top = block.top_cell()

# Cells without layout
allowed_empty = re.compile(arguments.allow_empty)
empty = []
for cell in block.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit("gds: no layout for " + ", ".join(sorted(empty)[:10]))

# The Makefile writes to a temporary name, so the format is given.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
block.write(gds_file, save_options)
print(f"gds: {top.name} with {block.cells() - 1} cells written to {gds_file}")
