import os
import sys

import klayout.db as db

# KIT FILES
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
metal_layers = (19, 20, 30, 40, 50, 60, 70, 80, 90)
pin_datatype = 251


# Blocks are given as -rd block_lefs="A.lef B.lef" and -rd block_gds="A.gds".
def words(name):
    return globals().get(name, "").split()


# DEF WITH THE KIT'S LAYER MAP
# The LEF files are named with full paths, because those in the technology
# file count from the DEF's folder, and a DEF read from elsewhere would lose
# its vias with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [tech_lef] + cell_lefs + [os.path.abspath(lef) for lef in words("block_lefs")]
config.read_lef_with_def = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
library = db.Layout()
for gds in cell_gds + [os.path.abspath(path) for path in words("block_gds")]:
    library.read(gds)

# The DEF's vias are cells of their own (VIA_*) and keep the shapes that the
# reader drew. Any other cell without a layout would leave a hole in the GDS.
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
if missing:
    sys.stderr.write("no layout for cells: " + " ".join(sorted(missing)) + "\n")
    sys.exit(1)

# PINS ON DRAWN METAL
# The DEF reader puts pin shapes on the pin datatype alone, which the DRC deck
# does not read, so they are copied to the drawn datatype too.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in metal_layers and info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(top.shapes(index))

layout.write(gds_file)
print(f"wrote {gds_file}: {layout.cells()} cells, top {top.name}")
