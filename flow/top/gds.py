import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
rams = ["fakeram7_256x256", "fakeram_256x64", "fakeram_256x128"]

# The LEFs are given with full paths, because the reader takes relative
# ones from the DEF's folder and then makes dummy macros.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in "R L SL".split()]
lefs += [os.path.join(platform, "lef", f"{ram}.lef") for ram in rams]
lefs.append(os.path.abspath(os.environ["GDS_TILE_LEF"]))
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell("stc_top")

# abstracts out, layouts in
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavor in "R L SL".split():
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))
layout.read(os.environ["GDS_TILE"])

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell("stc_top").copy_tree(top)

# The kit ships no layout for the fakerams, so they stay empty; any other
# empty cell is an error.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and cell.name != "stc_top":
        if cell.name in rams:
            print(f"gds: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"gds: {cell.name} has no layout")
            errors += 1
    elif cell.name != "stc_top" and cell.parent_cells() == 0:
        print(f"gds: orphan cell {cell.name}")
        errors += 1
if not result.cell("stc_tile") or result.cell("stc_tile").is_empty():
    print("gds: the tile's layout is missing")
    errors += 1

if errors:
    sys.exit(1)
result.write(os.environ["GDS_OUT"])
print(f"gds: wrote {os.environ['GDS_OUT']} with {result.cells()} cells")
