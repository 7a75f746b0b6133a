# ============================================================================
# merge_gds.py : GDS of the routed DEF with the cells' own layouts
# ============================================================================
# Run as klayout -zz -r flow/merge_gds.py with -rd tech, lefs, cells, def,
# top, empty and out.

import re
import sys

import pya

# The technology's LEF paths count from the DEF's folder, so the LEFs are
# named here in full, or a DEF read from elsewhere loses its vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Cells are taken from their own GDS, never drawn from their LEF.
library = pya.Layout()
for path in cells.split():
    library.read(path)
config.macro_layouts = [library]
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in the DEF")

# ============================================================================
# Pin shapes
# ============================================================================
# The DEF reader puts the block's pins on the pin datatype alone. They are
# copied to the drawing datatype of their metal, so that a wire of the top
# that ends on a pin lands on metal.
pin_datatype = 251
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawing = layout.layer(info.layer, 0)
    region = pya.Region(top_cell.begin_shapes_rec(index))
    top_cell.shapes(drawing).insert(region)
    copied += region.count()
print(f"merge_gds: {copied} pin shapes copied to their drawing layers")

# ============================================================================
# Cells without a layout
# ============================================================================
allowed = re.compile(empty)
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or not cell.is_empty():
        continue
    if not allowed.match(cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells, first {missing[:5]}")

layout.write(out)
print(f"merge_gds: wrote {out}")
