import argparse
import os
import sys

import klayout.db as db

METAL_LAYERS = (19, 20, 30, 40, 50, 60, 70, 80, 90)
PIN_DATATYPE = 251

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology of the kit")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cells", nargs="+", required=True, help="standard cell GDS")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF
# The LEF paths are given whole, since the technology's own are relative to
# the DEF's folder and a DEF streamed from elsewhere loses its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)

# Only the DEF's own vias keep their shapes. Cells and blocks keep an empty
# outline for their GDS to fill.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name.startswith("VIA_"):
        cell.name = f"{args.top}_{cell.name}"
    else:
        cell.clear()

# BLOCKS
# A block's GDS brings its own vias and its copies of the kit's cells. The
# kit's GDS is read last and overwrites those copies, so that every cell
# exists once.
for path in args.blocks:
    layout.read(path)
cells = db.LoadLayoutOptions()
cells.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in args.cells:
    layout.read(path, cells)

# PINS ON DRAWN METAL
# The DEF reader puts the top's pin shapes on the pin datatype alone, which the
# DRC deck does not read, so they are copied to the drawn metal too.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in METAL_LAYERS and info.datatype == PIN_DATATYPE:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

# OUTPUT
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith(f"{args.top}_VIA_"):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != args.top and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)
result.write(args.out)
print(f"wrote {args.out}: {result.cells()} cells")
