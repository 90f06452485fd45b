import os

import pya

colours = {
    "die": 0x000000,
    "logic": 0x9db4d6,
    "buffer": 0xf0a040,
    "register": 0x2e7d32,
    "latch": 0xd81b60,
    "clock_gate": 0x8e24aa,
    "tap": 0xb0b0b0,
    "pin": 0xe53935,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tile")
layers = {kind: layout.layer(index, 0, kind) for index, kind in enumerate(colours)}

with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*map(int, corners)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for kind, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source_layer_index = layer
    node.source = f"{layers[kind]}/0@1"
    node.fill_color = colours[kind]
    node.frame_color = colours[kind]
    node.dither_pattern = 1 if kind == "die" else 0
    node.name = kind
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], 1600, 1600)
