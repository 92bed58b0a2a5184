# ---------------------------------------------------------------------------
# route_picture.py  layout picture of the routed slice from its GDS
# ---------------------------------------------------------------------------

import sys

import klayout.lay as lay

# GDS layer, colour: routing layers only, the cells' insides stay out
LAYERS = [
    (19, 0x6f6f6f),
    (20, 0x1f77b4),
    (30, 0x2ca02c),
    (40, 0xd62728),
    (50, 0x9467bd),
    (60, 0xff7f0e),
    (70, 0x17becf),
    (80, 0xbcbd22),
    (90, 0x8c564b),
]

gds_path, image_path = sys.argv[1], sys.argv[2]

view = lay.LayoutView()
view.load_layout(gds_path, False)
view.clear_layers()
for layer, colour in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-font", "0")
view.save_image(image_path, 1200, 800)
print(f"wrote {image_path}")
