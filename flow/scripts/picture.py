# ---------------------------------------------------------------------------
# picture.py  layout picture of the placed slice
# ---------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

# unit or shape kind, fill colour
COLOURS = {
    "die":   0x000000,
    "notch": 0xb0b0b0,
    "macro": 0x404040,
    "tap":   0xd0d0d0,
    "pin":   0xff0000,
    "top":   0x808080,
    "u_ing": 0x1f77b4,
    "u_hdr": 0x17becf,
    "u_avw": 0x2ca02c,
    "u_ext": 0xbcbd22,
    "u_txt": 0xd62728,
    "u_out": 0x9467bd,
    "u_reg": 0xff7f0e,
}

shapes_path, image_path = sys.argv[1], sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("avp_slice")
layers = {}
for number, name in enumerate(COLOURS):
    layers[name] = layout.layer(number + 1, 0, name)

with open(shapes_path) as shapes:
    for line in shapes:
        kind, unit, *box = line.split("\t")
        llx, lly, urx, ury = (float(value) for value in box)
        name = unit if kind == "cell" else kind
        shape = db.DBox(llx, lly, urx, ury)
        if kind == "die":
            top.shapes(layers[name]).insert(db.DPath([db.DPoint(llx, lly), db.DPoint(urx, lly), db.DPoint(urx, ury),
                                                      db.DPoint(llx, ury), db.DPoint(llx, lly)], 0.4))
        else:
            top.shapes(layers[name]).insert(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, True)
names = list(COLOURS)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    colour = COLOURS[names[properties.source_layer - 1]]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1500, 1000)
