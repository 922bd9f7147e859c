# Layout picture
import fnmatch
import re

import pya

# Settings
# KLayout passes source (the DEF), target, lefs and, where a level has
# hardened blocks, blocks (their DEFs) with -rd. The width is in pixels and
# the text size in um.
width = int(globals().get("width", "800"))
text_size = float(globals().get("text_size", "3"))
block_defs = globals().get("blocks", "").split()
macro_patterns = ["gmf_bank*", "fakeram*"]
filler_patterns = ["FILLER*", "DECAP*", "TAPCELL*"]
signal_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]


def matches(name, patterns):
    return any(fnmatch.fnmatch(name.split("$")[0], pattern) for pattern in patterns)


def label_of(instance_name, mirrored):
    bank = re.search(r"g_bank\\?\[(\d+)\\?\]", instance_name)
    if bank:
        return "bank %s %s" % (bank.group(1), "MY" if mirrored else "R0")
    index = re.search(r"g_index\\?\[(\d+)\\?\]", instance_name)
    if index:
        return "index " + index.group(1)
    sram = re.search(r"u_sram_(set\d)_([a-z0-9]+)", instance_name)
    if sram:
        return sram.group(1) + " " + sram.group(2)
    return instance_name


# Read a DEF with cell outlines and signal routes only
# The supply grid, pins, obstructions and vias stay out, because at this
# scale they cover everything else.
def read_def(path):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.instance_property_name = "name"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_pins = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_fills = False
    config.produce_labels = False
    config.produce_lef_labels = False
    layout = pya.Layout()
    layout.read(path, options)
    print("picture: read " + path)
    return layout


# Find a layer by name, or add it
def layer_of(layout, name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return layout.layer(pya.LayerInfo(name))


layout = read_def(source)
top = layout.top_cell()
outline = layer_of(layout, "OUTLINE")

# Fill each hardened block with its own layout
for path in block_defs:
    block_layout = read_def(path)
    block_top = block_layout.top_cell()
    placed = layout.cell(block_top.name)
    if placed is None:
        raise SystemExit("picture: no cell " + block_top.name + " in " + source)
    abstract_empty = placed.bbox().empty()
    placed.clear()
    placed.copy_tree(block_top)
    print("picture: filled " + block_top.name + " from " + path)

    # Place the mirrored copies again
    # The reader placed an abstract that drew nothing by its origin alone,
    # which leaves a mirrored copy one block width off its place.
    if abstract_empty:
        box = placed.bbox()
        for instance in list(top.each_inst()):
            if instance.cell_index != placed.cell_index():
                continue
            turned = pya.Trans(-instance.trans.disp) * instance.trans
            corner = (turned * box).p1
            instance.trans = pya.Trans(instance.trans.disp - pya.Vector(corner.x, corner.y)) * turned

# Drop fill, decap and tap cells
for cell in layout.each_cell():
    for instance in list(cell.each_inst()):
        if matches(instance.cell.name, filler_patterns):
            instance.delete()

# Collect the macros
# The frames are taken from the outlines, which are then cleared from the
# top and the macros, so that the standard cells alone fill OUTLINE.
die = top.bbox()
holders = [top] + [cell for cell in layout.each_cell() if matches(cell.name, ["gmf_bank"])]
macros = []
for cell in holders:
    for instance in cell.each_inst():
        if matches(instance.cell.name, macro_patterns):
            name = str(instance.property("name") or instance.cell.name)
            macros.append((cell, instance.cell.name, instance.bbox(), label_of(name, instance.trans.is_mirror())))
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or matches(cell.name, macro_patterns):
        cell.shapes(outline).clear()


# Write a name on a white tag
# The scalable font takes about 0.82 of the text size for each letter.
def put_label(cell, text, centre, size, turned=False):
    length = 0.82 * size * len(text) + 0.8 * size
    across = 1.6 * size
    if turned:
        tag = pya.DBox(centre.x - across / 2, centre.y - length / 2, centre.x + across / 2, centre.y + length / 2)
    else:
        tag = pya.DBox(centre.x - length / 2, centre.y - across / 2, centre.x + length / 2, centre.y + across / 2)
    cell.shapes(layer_of(layout, "TAG")).insert(tag)
    label = pya.DText(text, pya.DTrans(pya.DTrans.R90 if turned else pya.DTrans.R0, centre.x, centre.y))
    label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    label.size = size
    cell.shapes(layer_of(layout, "LABEL")).insert(label)


# Frame the macros and name those of the top
# A name runs along a tall macro and shrinks to fit a narrow one.
for cell, master, box, name in macros:
    cell.shapes(layer_of(layout, "BLOCK" if matches(master, ["gmf_bank"]) else "MACRO")).insert(box)
    cell.shapes(layer_of(layout, "FRAME")).insert(box)
    if cell.cell_index() != top.cell_index():
        continue
    area = box.to_dtype(layout.dbu)
    turned = area.height() > 2 * area.width()
    along = area.height() if turned else area.width()
    across = area.width() if turned else area.height()
    size = min(text_size, 0.9 * along / (0.82 * len(name) + 0.8), 0.55 * across)
    put_label(cell, name, area.center(), size, turned)
top.shapes(layer_of(layout, "FRAME")).insert(die)

# Add the key under the die
key_entries = [
    ("OUTLINE", "standard cells"),
    ("MACRO", "SRAM macros"),
    ("BLOCK", "gmf_bank partitions"),
    ("M5", "signal wires"),
]
if not any(matches(master, ["gmf_bank"]) for cell, master, box, name in macros):
    key_entries = [entry for entry in key_entries if entry[0] != "BLOCK"]
area = die.to_dtype(layout.dbu)
letters = sum(len(text) for layer, text in key_entries)
key_size = min(text_size, 0.95 * area.width() / (0.82 * letters + 4 * len(key_entries) + 1))
key_height = 2.4 * key_size
key_x = area.left + key_size
key_y = area.bottom - key_height / 2
for layer, text in key_entries:
    swatch = pya.DBox(key_x, key_y - key_size / 2, key_x + key_size, key_y + key_size / 2)
    top.shapes(layer_of(layout, layer)).insert(swatch)
    top.shapes(layer_of(layout, "FRAME")).insert(swatch)
    label = pya.DText(text, pya.DTrans(key_x + 1.6 * key_size, key_y))
    label.valign = pya.VAlign.VAlignCenter
    label.size = key_size
    top.shapes(layer_of(layout, "LABEL")).insert(label)
    key_x += 0.82 * key_size * len(text) + 4 * key_size

# Set up the view
# The layers that come later in the list are drawn over the earlier ones.
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.clear_layers()


def add_layer(name, fill, frame_color, hollow=False, line_width=1):
    info = layout.get_info(layer_of(layout, name))
    node = pya.LayerPropertiesNode()
    node.source = info.name if info.layer < 0 else "%d/%d" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame_color
    node.dither_pattern = 1 if hollow else 0
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


add_layer("BLOCK", 0xf1f3f8, 0xf1f3f8)
for layer in signal_layers:
    add_layer(layer, 0xe6e6e6, 0xe6e6e6)
add_layer("MACRO", 0x9fb4d8, 0x9fb4d8)
add_layer("OUTLINE", 0xd9822b, 0xd9822b)
add_layer("FRAME", 0xffffff, 0x1a2a5a, hollow=True, line_width=2)
add_layer("TAG", 0xffffff, 0x1a2a5a)
add_layer("LABEL", 0x000000, 0x000000)

# Write the picture
box = pya.DBox(area.left, area.bottom - key_height, area.right, area.top)
height = int(round(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image_with_options(target, width, height, 0, 2, 0, box, False)
print("picture: wrote %s, %d by %d pixels" % (target, width, height))
