import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
parser.add_argument("--lef", action="append", default=[], help="technology LEF first")
parser.add_argument("--gds", action="append", default=[], help="layout of the cells and macros")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology file names its LEFs relative to the DEF's folder, and a DEF read
# from elsewhere then loses its vias with no more than a warning, so every LEF is
# given by its full path.
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), lefdef.map_file)

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"stream: {args.def_file} holds no cell {args.top}")

# the cells' LEF abstracts give way to their drawn layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in args.gds:
    layout.read(path)

# every cell that the design places must now have a layout
empty = sorted(
    layout.cell(index).name
    for index in top.each_child_cell()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
)
if empty:
    sys.exit(f"stream: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")

# cells from the GDS files that the design does not use
for index in [cell.cell_index() for cell in layout.each_cell()]:
    cell = layout.cell(index)
    if cell is not None and index != top.cell_index() and cell.is_top():
        cell.prune_cell()

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        sys.exit(f"stream: a second top cell {cell.name} is left")

layout.write(args.out)
print(f"stream: wrote {args.out} with {layout.cells()} cells")
