# ==========================================================================
# layout_image.py : placement picture from the exported shapes
# ==========================================================================

import pya

# Drawing order, fill and frame colours
styles = [
    ("core",     0xf4f4f4, 0x909090),
    ("logic",    0x7fb3e0, 0x7fb3e0),
    ("register", 0x2f6fb0, 0x2f6fb0),
    ("pinned",   0xd9402b, 0xd9402b),
    ("tie",      0xa0a0a0, 0xa0a0a0),
    ("macro",    0xf2d88a, 0x8a6d1d),
    ("metal5",   0x3a9a4a, 0x3a9a4a),
    ("topmetal", 0x8a4fb0, 0x8a4fb0),
    ("port",     0x000000, 0x000000),
    ("die",      0xffffff, 0x000000),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("ctc")
layers = {}
for number, (name, fill, frame) in enumerate(styles):
    layers[name] = layout.layer(pya.LayerInfo(number + 1, 0, name))

with open(shape_file) as shapes:
    for line in shapes:
        kind, *corners = line.split()
        if kind in layers:
            top.shapes(layers[kind]).insert(pya.Box(*[int(value) for value in corners]))

view = pya.LayoutView()
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "ctc"
view.clear_layers()
for number, (name, fill, frame) in enumerate(styles):
    node = pya.LayerPropertiesNode()
    node.source = f"{number + 1}/0@{index + 1}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 1 if name == "die" else 0
    node.transparent = name in ("metal5", "topmetal")
    if name == "die":
        node.fill_color = 0xffffff
        node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image_file, int(width), int(int(width) * 2 / 3))
print(f"FLOW IMAGE {image_file}")
