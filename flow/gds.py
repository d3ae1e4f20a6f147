import argparse
import os
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LAYOUT FROM DEF
# LEF paths are given absolute, because the technology file would look for them beside the DEF.
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
technology = kdb.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
layout = kdb.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds.py: no cell {args.top} in {args.def_file}")

# CELL LAYOUTS
# The abstracts read from LEF are emptied and filled again from each library's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# CHECKS
errors = 0
output = kdb.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(args.top)
output_top.copy_tree(top)
# Every cell that the DEF places must have come with a layout. Cells inside a kit's macro are
# left as the kit draws them, and some of its SRAM edge cells are empty there.
placed = {instance.cell_index for instance in output_top.each_inst()}
for cell in output.each_cell():
    if cell.cell_index() in placed and not cell.name.startswith("VIA_") and cell.is_empty():
        print(f"gds.py: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != output_top.cell_index() and cell.parent_cells() == 0:
        print(f"gds.py: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(f"gds.py: {errors} errors")

# No time stamps, so that the same layout gives the same file and sign-off's record of a
# partition's GDS still holds when the file is written again.
options = kdb.SaveLayoutOptions()
options.gds2_write_timestamps = False
output.write(args.out, options)
print(f"gds.py: wrote {args.out} with {output.cells()} cells")
