# Bogor-MDS block picture (klayout -b -r flow/block_image.py -rd shapes=FILE -rd png=FILE [-rd marked=FILE])

import re

import pya

width, height = 640, 420

# Name the macros by function
macro_names = [
    (r"u_predictor\.u_bank_(\d)\.u_macro", "P{0}"),
    (r"u_queue_bank_(\d)\.u_payload\.u_macro", "PL{0}"),
    (r"u_store_buffer\.u_data_q(\d)_(even|odd)\.u_macro", "D{0} {1}"),
    (r"u_store_buffer\.u_address_q(\d)_(even|odd)\.u_macro", "A{0} {1}"),
]

# Group the cells by unit and by the tool that added them
# Flat synthesis keeps the unit prefix on registers and ties only, so most
# gates fall in the last group. Repair buffers include the fanout trees.
tool_groups = [
    (r"(clkbuf|clkload|delaybuf)_?\w*", "clock"),
    (r"(input|output)\d+", "port"),
    (r"hold\d+|scan_out_hold_\d+_\d+", "hold"),
    (r"(place|fanout_|wire|load_slew|clone|rebuffer|split)\d+", "repair"),
]

# Set the legend rows and colours
# Entries with two swatches are for copy 0 and copy 1 of a unit.
legend = [
    [
        ("dispatch", [("u_dispatch", 0xd62728)]),
        ("predictor", [("u_predictor", 0xff7f0e)]),
        ("queue bank 0, 1", [("u_queue_bank_0", 0x1f5fa8), ("u_queue_bank_1", 0x6fa8e0)]),
        ("store buffer", [("u_store_buffer", 0x2ca02c)]),
        ("register ring", [("u_register_ring", 0xe6b800)]),
    ],
    [
        ("forward lane 0, 1", [("u_forward_lane_0", 0x7b3f9e), ("u_forward_lane_1", 0xbf8fd6)]),
        ("verify lane 0, 1", [("u_verify_lane_0", 0x8c5a2b), ("u_verify_lane_1", 0xc9a06b)]),
        ("BIST", [("u_mbist", 0x17a6a6)]),
        ("TAP", [("u_tap", 0xf06fb0)]),
    ],
    [
        ("clock tree", [("clock", 0x202020)]),
        ("port buffers", [("port", 0x00c0e0)]),
        ("hold buffers", [("hold", 0xe600e6)]),
        ("repair buffers", [("repair", 0x808080)]),
        ("no unit prefix", [("other", 0xd0d0d0)]),
        ("ECO cells", [("marked", 0xff0000)]),
    ],
]
colours = {group: colour for row in legend for _, swatches in row for group, colour in swatches}


def cell_group(name):
    for pattern, group in tool_groups:
        if re.fullmatch(pattern, name):
            return group
    unit = name.split(".")[0]
    return unit if unit in colours else "other"


def macro_label(name):
    for pattern, label in macro_names:
        match = re.fullmatch(pattern, name)
        if match:
            return label.format(*match.groups())
    raise RuntimeError("macro %s matches no label" % name)


# Read the cells to mark, one name a line
marked_names = set()
if globals().get("marked"):
    with open(marked) as handle:
        marked_names = {line.strip().replace("\\", "") for line in handle if line.strip()}

# Read the shapes written by flow/block_image.tcl
cells = {group: [] for group in colours}
macros = []
pins = []
with open(shapes) as handle:
    for line in handle:
        kind, name, *box = line.split()
        box = pya.DBox(*(float(value) for value in box))
        if kind == "die":
            die = box
        elif kind == "core":
            core = box
        elif kind == "pin":
            pins.append(box)
        elif kind == "macro":
            macros.append((macro_label(name), box))
        elif kind == "cell":
            cells["marked" if name.replace("\\", "") in marked_names else cell_group(name)].append(box)
for group, boxes in cells.items():
    print("block_image: %-16s %6d cells" % (group, len(boxes)))

# Fit the die between the north label and the legend
scale = min((width - 100) / die.width(), (height - 114) / die.height())

# Make one layer for each style, in drawing order
# The view paints each layer over the ones listed before it.
styles = [("other", colours["other"], 0)]
styles += [(group, colours[group], 0) for group in colours if group.startswith("u_")]
styles += [(group, colours[group], 0) for group in ("repair", "hold", "port", "clock", "marked")]
styles += [
    ("core", 0x606060, 1),
    ("die", 0x000000, 1),
    ("macro", 0xf2efe6, 0),
    ("pin", 0x404040, 0),
    ("text", 0x101010, 0),
]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("bogor_mds")
layers = {name: top.shapes(layout.layer(index + 1, 0)) for index, (name, _, _) in enumerate(styles)}


def pixels(value):
    return value / scale


# Write text in the built-in stroke font
# Sizes are cap heights in pixels of the picture. The font has capitals only.
font = pya.TextGenerator.default_generator()


def text_width(text, size):
    return len(text) * font.dwidth() * pixels(size) / 0.7


def add_text(text, x, y, size, anchor="center", rotate=False):
    region = font.text(text.upper(), layout.dbu, pixels(size) / 0.7)
    box = region.bbox()
    region.move(-box.left if anchor == "left" else -box.center().x, -box.center().y)
    if rotate:
        region.transform(pya.Trans(pya.Trans.R90))
    region.move(round(x / layout.dbu), round(y / layout.dbu))
    layers["text"].insert(region)


# Draw the outline and the labelled macros
layers["die"].insert(die)
layers["core"].insert(core)
for label, box in macros:
    layers["macro"].insert(box)
    add_text(label, box.center().x, box.center().y, 11, rotate=box.height() > box.width())

# Mark each pin on its edge, at least a pixel wide
tick = pixels(5)
for box in pins:
    x, y = box.center().x, box.center().y
    if box.left <= die.left or box.right >= die.right:
        half = max(box.height(), pixels(1)) / 2
        edge = die.left - tick if box.left <= die.left else die.right
        layers["pin"].insert(pya.DBox(edge, y - half, edge + tick, y + half))
    else:
        half = max(box.width(), pixels(1)) / 2
        edge = die.bottom - tick if box.bottom <= die.bottom else die.top
        layers["pin"].insert(pya.DBox(x - half, edge, x + half, edge + tick))

# Draw the cells
for group, boxes in cells.items():
    for box in boxes:
        layers[group].insert(box)

# Ring each marked cell, since one cell is less than a pixel wide
for box in cells["marked"]:
    centre = box.center()
    outer = pya.DBox(centre.x - pixels(5), centre.y - pixels(5), centre.x + pixels(5), centre.y + pixels(5))
    inner = pya.DBox(centre.x - pixels(3), centre.y - pixels(3), centre.x + pixels(3), centre.y + pixels(3))
    layers["marked"].insert(pya.Region(outer.to_itype(layout.dbu)) - pya.Region(inner.to_itype(layout.dbu)))

# Name the pin sides
gap = pixels(16)
add_text("north: dispatch, commit", die.center().x, die.top + gap, 11)
add_text("south: ring, scan, TAP", die.center().x, die.bottom - gap, 11)
add_text("west: store pipes", die.left - gap, die.center().y, 11, rotate=True)
add_text("east: load pipe, training", die.right + gap, die.center().y, 11, rotate=True)

# Place the picture around the die, with the legend below it
# Legend entries for groups without cells are left out.
frame_left = die.left - pixels((width - die.width() * scale) / 2)
frame = pya.DBox(frame_left, die.top + pixels(26 - height), frame_left + pixels(width), die.top + pixels(26))
swatch = pixels(10)
y = die.bottom - pixels(36)
for row in legend:
    x = frame.left + pixels(14)
    for text, swatches in row:
        present = [group for group, _ in swatches if cells[group]]
        if not present:
            continue
        for group in present:
            layers[group].insert(pya.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
            x += pixels(14)
        add_text(text, x + pixels(2), y, 8, anchor="left")
        x += pixels(2) + text_width(text, 8) + pixels(18)
    if x > frame.right:
        raise RuntimeError("legend row from %s is wider than the picture" % row[0][0])
    y -= pixels(18)

# Render the picture
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for index, (name, colour, pattern) in enumerate(styles):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (index + 1)
    properties.fill_color = colour
    properties.frame_color = 0x303030 if name == "macro" else colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(png, width, height, 0, 3, 0, frame, False)
print("block_image: wrote %s" % png)
