import glob
import os
import sys

import pya

flow_home = os.environ["FLOW_HOME"]
platform = f"{flow_home}/platforms/asap7"
build = os.environ.get("TILE_BUILD", "build/tile")
design = "stc_tile"
sys.path.insert(0, f"{flow_home}/util")
import def2stream  # noqa: E402

# The kit's technology names its LEF relative to the DEF's folder, which would
# stream the layout without vias. A run-time copy names every LEF in place.
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] + sorted(
    glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
tech.load_layout_options = options
tech.base_path = f"{platform}/KLayout"
tech_file = f"{build}/{design}.lyt"
tech.save(tech_file)

# merge
cell_gds = " ".join(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL"))
errors = def2stream.merge_gds(pya, tech_file, "", f"{build}/6_final.def", design, cell_gds, "",
                              f"{build}/6_final.gds")
if errors:
    sys.exit(f"gds: {errors} errors in the merge")

# check
layout = pya.Layout()
layout.read(f"{build}/6_final.gds")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    sys.exit(f"gds: top cells {tops}, expected {design}")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
if empty:
    sys.exit(f"gds: empty cells {empty}")
shapes = {}
for info in layout.layer_infos():
    count = 0
    for shape in layout.top_cell().begin_shapes_rec(layout.layer(info)):
        count += 1
    shapes[f"{info.layer}/{info.datatype}"] = count
for number, name in ((19, "M1"), (20, "M2"), (30, "M3"), (40, "M4"), (50, "M5"), (21, "V1"), (25, "V2"), (35, "V3"), (45, "V4")):
    print(f"gds: {name} {shapes.get(f'{number}/0', 0)} shapes")
for number, name in ((20, "M2"), (30, "M3"), (21, "V1")):
    if not shapes.get(f"{number}/0"):
        sys.exit(f"gds: no {name} shapes")
print(f"gds: top cell {design}, {len(list(layout.each_cell()))} cells")

# picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(f"{build}/6_final.gds", False)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
routing = {(20, 0): 0x4f7fd0, (30, 0): 0x2e9d4a, (40, 0): 0xe09030, (50, 0): 0xc03030}
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    colour = routing.get((properties.source_layer, properties.source_datatype))
    properties.visible = colour is not None
    if colour is not None:
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
    node.next()
view.max_hier()
view.zoom_fit()
view.save_image(f"{build}/reports/6_final.png", 1600, 1600)
