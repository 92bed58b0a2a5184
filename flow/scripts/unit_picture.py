# ---------------------------------------------------------------------------
# unit_picture.py  unit map with labelled macros and marked cells
# ---------------------------------------------------------------------------

import argparse
import math
import re

import klayout.db as db
import klayout.lay as lay

# unit, legend text, colour
UNITS = [
    ("u_ing", "u_ing ingress buffer",    0x1f77b4),
    ("u_hdr", "u_hdr header decoder",    0x17becf),
    ("u_avw", "u_avw AVP walker",        0x2ca02c),
    ("u_ext", "u_ext extractor",         0xbcbd22),
    ("u_txt", "u_txt transaction table", 0xd62728),
    ("u_out", "u_out output",            0x9467bd),
    ("u_reg", "u_reg registers",         0xff7f0e),
    ("top",   "top level",               0x808080),
]

# ---------------------------------------------------------------------------
# Sizes in microns
# ---------------------------------------------------------------------------

LABEL_HEIGHT  = 3.2
LEGEND_HEIGHT = 4.3
OUTLINE_WIDTH = 0.8
RING_RADIUS   = 3.6
RING_WIDTH    = 1.0
MARGIN        = 4.0

MACRO_FILL   = 0xe4e4e4
MACRO_FRAME  = 0x202020
TEXT_COLOUR  = 0x000000
MARK_COLOUR  = 0xe0007a
FAINT_SHARE  = 0.72

GENERATOR = db.TextGenerator.default_generator()
CELL_HEIGHT = GENERATOR.height() * GENERATOR.dbu()
CELL_WIDTH = GENERATOR.width() * GENERATOR.dbu()


def faint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (0xff - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def text_width(text, height):
    return len(text) * CELL_WIDTH * height / CELL_HEIGHT


def macro_label(name):
    words = []
    index = ""
    for part in name.replace("\\", "").split("/"):
        for piece in part.split("."):
            found = re.fullmatch(r"(?:g_)?(\w+?)\[(\d+)\]", piece)
            if found:
                index = found.group(2)
                continue
            piece = re.sub(r"^(u|g)_", "", piece)
            if piece != "macro":
                words.extend(piece.split("_"))
    return " ".join(words + ([index] if index else []))


def wrap(text, width, height):
    lines = []
    for word in text.split():
        if lines and text_width(lines[-1] + " " + word, height) <= width:
            lines[-1] += " " + word
        else:
            lines.append(word)
    return lines


# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("shapes")
parser.add_argument("image")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--caption")
arguments = parser.parse_args()

die = notch = None
macros = []
cells = {unit: [] for unit, _, _ in UNITS}
marks = []
with open(arguments.shapes) as shapes:
    for line in shapes:
        kind, name, *box = line.rstrip("\n").split("\t")
        box = db.DBox(*(float(value) for value in box))
        if kind == "die":
            die = box
        elif kind == "notch":
            notch = box
        elif kind == "macro":
            macros.append((name, box))
        elif kind == "cell":
            cells[name if name in cells else "top"].append(box)
        elif kind == "mark":
            marks.append((name, box))

marked = bool(marks) or arguments.caption is not None
share = FAINT_SHARE if marked else 0.0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
styles = []


def layer(fill, frame, width=1):
    styles.append((fill, frame, width))
    return top.shapes(layout.layer(len(styles), 0))


def write(shapes, text, height, x, y, rotate=False):
    region = GENERATOR.text(text, layout.dbu, height / CELL_HEIGHT)
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    box = region.bbox()
    shapes.insert(region.moved(round(x / layout.dbu) - box.center().x, round(y / layout.dbu) - box.center().y))


# Drawing order follows the layer order, so the list runs bottom to top.
cell_layers = {unit: layer(faint(colour, share), faint(colour, share)) for unit, _, colour in UNITS}
macro_layer = layer(faint(MACRO_FILL, share / 2), faint(MACRO_FRAME, share / 2), 2)
outline_layer = layer(0x000000, 0x000000)
label_layer = layer(faint(TEXT_COLOUR, share / 2), faint(TEXT_COLOUR, share / 2))
legend_layer = layer(TEXT_COLOUR, TEXT_COLOUR)
halo_layer = layer(0xffffff, 0xffffff)
mark_layer = layer(MARK_COLOUR, MARK_COLOUR)

for unit, boxes in cells.items():
    for box in boxes:
        cell_layers[unit].insert(box)

# L outline
corners = [die.p1, db.DPoint(die.right, die.bottom)]
if notch:
    corners += [db.DPoint(die.right, notch.bottom), db.DPoint(notch.left, notch.bottom), db.DPoint(notch.left, die.top)]
else:
    corners += [die.p2]
corners += [db.DPoint(die.left, die.top), die.p1]
outline_layer.insert(db.DPath(corners, OUTLINE_WIDTH, OUTLINE_WIDTH / 2, OUTLINE_WIDTH / 2))

# Macros and labels
for name, box in macros:
    macro_layer.insert(box)
    label = macro_label(name)
    room = 0.92
    lines = wrap(label, box.width() * room, LABEL_HEIGHT)
    rotate = box.height() > 3 * box.width() or any(text_width(line, LABEL_HEIGHT) > box.width() * room
                                                   for line in lines)
    if rotate:
        lines = wrap(label, box.height() * room, LABEL_HEIGHT)
    pitch = LABEL_HEIGHT * 1.3
    for number, line in enumerate(lines):
        offset = (number - (len(lines) - 1) / 2) * pitch
        if rotate:
            write(label_layer, line, LABEL_HEIGHT, box.center().x + offset, box.center().y, rotate=True)
        else:
            write(label_layer, line, LABEL_HEIGHT, box.center().x, box.center().y - offset)

# Marked cells
for name, box in marks:
    centre = box.center()
    ring = [db.DPoint(centre.x + RING_RADIUS * math.cos(step * math.pi / 24),
                      centre.y + RING_RADIUS * math.sin(step * math.pi / 24)) for step in range(49)]
    halo_layer.insert(db.DPath(ring, RING_WIDTH * 2.2))
    mark_layer.insert(db.DPath(ring, RING_WIDTH))
    mark_layer.insert(box.enlarged(0.3, 0.3))

# ---------------------------------------------------------------------------
# Legend
# ---------------------------------------------------------------------------

# The legend sits in the notch, which holds no cells, or else below the die.
entries = []
if marked:
    entries.append(("mark", f"{len(marks)} {arguments.caption or 'marked cells'}"))
entries += [(unit, text) for unit, text, _ in UNITS]
entries.append(("macro", "SRAM macro"))

pitch = LEGEND_HEIGHT * 1.7
swatch = LEGEND_HEIGHT * 1.2
width = swatch * 1.6 + max(text_width(text, LEGEND_HEIGHT) for _, text in entries)
height = pitch * len(entries)
if notch:
    left = notch.center().x - width / 2
    top_edge = notch.center().y + height / 2
else:
    left = die.left
    top_edge = die.bottom - MARGIN
for number, (key, text) in enumerate(entries):
    y = top_edge - pitch * (number + 0.5)
    square = db.DBox(left, y - swatch / 2, left + swatch, y + swatch / 2)
    if key == "mark":
        centre = square.center()
        ring = [db.DPoint(centre.x + swatch / 2 * math.cos(step * math.pi / 24),
                          centre.y + swatch / 2 * math.sin(step * math.pi / 24)) for step in range(49)]
        mark_layer.insert(db.DPath(ring, RING_WIDTH))
    elif key == "macro":
        macro_layer.insert(square)
    else:
        cell_layers[key].insert(square)
    region = GENERATOR.text(text, layout.dbu, LEGEND_HEIGHT / CELL_HEIGHT)
    box = region.bbox()
    legend_layer.insert(region.moved(round((left + swatch * 1.6) / layout.dbu) - box.left,
                                     round(y / layout.dbu) - box.center().y))

# ---------------------------------------------------------------------------
# Image
# ---------------------------------------------------------------------------

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for number, (fill, frame, width) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.width = width
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

frame = top.dbbox().enlarged(MARGIN, MARGIN)
image_height = round(arguments.width * frame.height() / frame.width())
view.save_image_with_options(arguments.image, arguments.width, image_height, 0, 3, 0, frame, False)
print(f"wrote {arguments.image}: {len(macros)} macros, {len(marks)} marked cells")
