"""Layout picture.

Variables, as -rd arguments to klayout -zz: boxes (from picture.tcl), png (picture to write), width (pixels,
default 1200; the height follows the die).
"""

import pya

STYLES = {
    "core": (0x000000, 0x000000, 1, False),
    "strap_M5": (0xd8d8d8, 0xd8d8d8, 1, True),
    "strap_M6": (0xe8e8e8, 0xe8e8e8, 1, True),
    "physical": (0xb0b0b0, 0xb0b0b0, 1, True),
    "cell_L": (0x3070d0, 0x3070d0, 1, True),
    "cell_R": (0x30a050, 0x30a050, 1, True),
    "cell_SL": (0xe03020, 0xe03020, 1, True),
    "register": (0xe0a000, 0xe0a000, 1, True),
    "macro": (0x7030a0, 0x503070, 2, True),
    "pin": (0x000000, 0x000000, 1, True),
    "die": (0x000000, 0x000000, 2, False),
}

# Build a layout of the boxes, one layer for each kind
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(STYLES)}
count = 0
die = None
with open(boxes) as lines:
    for line in lines:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (round(float(number) * 1000) for number in numbers)
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))
        if kind == "die":
            die = (x1 - x0, y1 - y0)
        count += 1
print(f"picture: {count} boxes from {boxes}")

# Size the picture to the die, with a small margin
pixels_wide = int(globals().get("width", 1200))
pixels_high = round(pixels_wide * die[1] / die[0]) + 16 if die else pixels_wide

# Draw the layers in order, macros and pins on top
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "picture"
for kind, (frame, fill, width, filled) in STYLES.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(STYLES).index(kind) + 1}/0@1"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.width = width
    properties.dither_pattern = 0 if filled else 1
    properties.name = kind
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, pixels_wide, pixels_high)
print(f"picture: wrote {png}, {pixels_wide} x {pixels_high}")
