# Streams the routed DEF and merges the layouts of the cells and macros (KLayout)
#
# klayout -zz -rd routed=D -rd stream=G -rd top=T -rd platform=P -rd lefs="..." -rd cells="..." -r flow/merge_gds.py
import os
import sys

import pya

platform = os.path.abspath(platform)  # noqa: F821 (set by -rd)
lef_files = [os.path.abspath(path) for path in lefs.split()]  # noqa: F821
cell_files = [os.path.abspath(path) for path in cells.split()]  # noqa: F821

# The platform's technology gives the layer map and the reader settings.
# Its LEF and map paths would count from the DEF's folder, so they are set
# here with full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(routed, options)  # noqa: F821
top_cell = layout.top_cell()
if top_cell.name != top:  # noqa: F821
    sys.exit(f"merge: the DEF's top cell is {top_cell.name}, expected {top}")  # noqa: F821

# Cells and macros from the kit's GDS fill the DEF's empty masters.
for path in cell_files:
    layout.read(path)

missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0)]
used = set()
for instance in top_cell.each_inst():
    used.add(instance.cell.name)
missing = sorted(name for name in missing if name in used)
if missing:
    sys.exit(f"merge: no layout for {', '.join(missing)}")

# Pin shapes also go on the drawing layer of their metal, so that wires
# from the chip meet metal at every pin (IHP: pin datatype 2, drawing 0).
copied = 0
for metal, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    pin_layer = layout.find_layer(number, 2)
    if pin_layer is None:
        continue
    drawing = layout.layer(number, 0)
    region = pya.Region(top_cell.shapes(pin_layer))
    top_cell.shapes(drawing).insert(region - pya.Region(top_cell.shapes(drawing)))
    copied += region.count()

# Top cells other than the design come from the kit's libraries and go.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top_cell.cell_index():
        cell.prune_cell()

layout.write(stream)  # noqa: F821
print(f"merge: {stream} written, top {top_cell.name}, {len(used)} masters, {copied} pin shapes on drawing layers")  # noqa: F821
