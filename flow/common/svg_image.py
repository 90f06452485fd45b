import os
import re

import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {}

# rectangles by fill colour, later ones drawn over earlier ones
rect = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="([\d.]+)" height="([\d.]+)" fill="#([0-9a-fA-F]{6})"')
with open(os.environ["IMAGE_SVG"]) as svg:
    for line in svg:
        match = rect.search(line)
        if not match:
            continue
        x, y, width, height = (float(value) for value in match.groups()[:4])
        colour = match.group(5).lower()
        if colour not in layers:
            layers[colour] = layout.layer(len(layers), 0)
        box = pya.DBox(x, -y - height, x + width, -y)
        top.shapes(layers[colour]).insert(box)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
for colour, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0@1"
    node.fill_color = int(colour, 16)
    node.frame_color = int(colour, 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "1600")), int(os.environ.get("IMAGE_HEIGHT", "1000")))
