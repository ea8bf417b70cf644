import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("L", "SL", "R")

# the platform's layer map and reader settings, with the LEF paths made absolute, since
# the technology file names them relative to a folder that is not the DEF's
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.join(lef_dir, "fakeram_256x128.lef")]
)

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821, given by -rd
top = layout.cell(top_name)  # noqa: F821

# cells keep their instances and take their layout from the kit's GDS; vias stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(top)  # noqa: F821

# the memories have no layout in the kit and stay as black boxes
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram_")]
orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]  # noqa: F821
for name in empty:
    print(f"no layout for cell {name}")
for name in orphans:
    print(f"cell {name} is not placed")

result.write(gds_file)  # noqa: F821
print(f"wrote {gds_file} with {result.cells()} cells")  # noqa: F821
sys.exit(1 if empty or orphans else 0)
