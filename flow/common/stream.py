# GDS stream-out

import fnmatch
import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))

# Read the DEF with the cells as bare instances
# KLayout passes source, target, top, lefs, cells and empty with -rd.
options = technology.load_layout_options
# Make the LEF paths whole, since the reader takes them from the DEF's folder
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(source, options)
print(f"stream: read {source}")
design = layout.cell(top)
if design is None:
    sys.exit(f"stream: no cell {top} in the DEF")

# Merge hardened blocks first
# A block's GDS holds its whole tree, kit cells included. Reading it into the
# layout fills the block's empty cell and every kit cell that the block
# shares with this level, so that each cell keeps one layout under its own
# name. KLayout passes blocks with -rd, where a level has any.
for path in globals().get("blocks", "").split():
    layout.read(path)
    print(f"stream: merged block {os.path.basename(path)}")

# Merge the kit's cells
used = {layout.cell(index).name for index in design.called_cells()}
for path in cells.split():
    library = db.Layout()
    library.read(path)
    for name in sorted(used):
        placed = layout.cell(name)
        original = library.cell(name)
        if original is None or not placed.is_empty():
            continue
        placed.copy_tree(original)
    print(f"stream: merged {os.path.basename(path)}")

# Check that every cell has a layout
# The kit's SRAMs ship no layout, so the names in empty stay black boxes.
allowed = empty.split()
missing = []
for name in sorted(used):
    if not layout.cell(name).is_empty():
        continue
    if any(fnmatch.fnmatch(name, pattern) for pattern in allowed):
        print(f"stream: {name} has no layout and stays a black box")
    else:
        missing.append(name)
if missing:
    sys.exit(f"stream: no layout for {' '.join(missing)}")

# Copy the pins onto the drawn metal
# The reader puts the design's pins on datatype 251 alone. A copy on the
# drawn datatype keeps each pin's metal whole, so the top's wire meets it.
pins = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251 or not info.name.startswith("M"):
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = design.shapes(index)
    pins += shapes.size()
    design.shapes(drawn).insert(shapes)
print(f"stream: {pins} pin shapes copied to the drawn layers")

# Drop cells that nothing places and write
# The file carries no time stamp, so that the same DEF gives the same bytes.
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()
writer = db.SaveLayoutOptions()
writer.gds2_write_timestamps = False
layout.write(target, writer)
print(f"stream: wrote {target}")
