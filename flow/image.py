# =============================================================================
# image.py
# Layout picture from a box list, for klayout -zz
# =============================================================================
#
# klayout -zz -r flow/image.py -rd boxes=FILE -rd out=FILE.png

import pya

WIDTH = 1600

# Drawing order and colours, back to front
STYLE = {
    "die": 0xffffff,
    "core": 0xf0f0f0,
    "tap": 0xd8d8d8,
    "macro": 0x8090a8,
    "cell": 0x2050c0,
    "pin": 0xd02020,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(STYLE)}

with open(boxes) as listing:  # noqa: F821 (set by -rd)
    for line in listing:
        kind, *corners = line.split()
        x0, y0, x1, y1 = map(int, corners)
        if kind == "pin":
            x0, y0, x1, y1 = x0 - 3000, y0 - 3000, x1 + 3000, y1 + 3000
        top.shapes(layers[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for kind, colour in STYLE.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{list(STYLE).index(kind)}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if kind != "macro" else 0x303848
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()

box = top.dbbox()
view.save_image(out, WIDTH, int(WIDTH * box.height() / box.width()))  # noqa: F821
print(f"image: {out}")  # noqa: F821
