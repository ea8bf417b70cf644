import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ("L", "SL", "R")

# the platform's layer map and reader settings, with the LEF paths made absolute, since the
# technology file names them relative to a folder that is not the DEF's
tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lef_dir = os.path.join(platform, "lef")
options.lefdef_config.lef_files = (
    [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.abspath(slice_lef)]  # noqa: F821, given by -rd
)

layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(top_name)  # noqa: F821

# cells keep their instances and take their layout from the kit's GDS; vias stay as read
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

# a via of the slice's GDS must be drawn as the top's via of that name, since the slice's
# copy of it is dropped in favour of the top's below
block = pya.Layout()
block.read(slice_gds)  # noqa: F821
block_top = block.cell(slice_name)  # noqa: F821
if block_top is None:
    sys.exit(f"{slice_gds} has no cell {slice_name}")  # noqa: F821
differing = []
for cell in block.each_cell():
    if not cell.name.startswith("VIA_") or not layout.has_cell(cell.name):
        continue
    own = layout.cell(cell.name)
    for index in block.layer_indexes():
        info = block.get_info(index)
        ours = pya.Region(own.begin_shapes_rec(layout.layer(info)))
        theirs = pya.Region(cell.begin_shapes_rec(index))
        if not (ours ^ theirs).is_empty():
            differing.append(cell.name)
            break
for name in differing:
    print(f"via {name} differs between the top and the slice")

# the slice's abstract steps aside for its GDS, whose cells of the kit's and vias that the top
# already holds are skipped, so each is drawn once
abstract = layout.cell(slice_name)  # noqa: F821
abstract.name = slice_name + "_abstract"  # noqa: F821
options_block = pya.LoadLayoutOptions()
options_block.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(slice_gds, options_block)  # noqa: F821
drawn = layout.cell(slice_name)  # noqa: F821
placed = 0
for inst in top.each_inst():
    if inst.cell_index == abstract.cell_index():
        inst.cell_index = drawn.cell_index()
        placed += 1
abstract.delete()
print(f"{placed} instances of {slice_name} take its GDS")  # noqa: F821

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
sys.exit(1 if empty or orphans or differing or not placed else 0)
