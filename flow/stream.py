import glob
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# The technology's LEF paths would count from the DEF's folder, so every LEF is given by its full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "lef", "fake*.lef")))
lefs += [os.path.abspath(path) for path in partition_lefs.split()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(design_def, options)
top = layout.cell(design)

# cell layouts
# The DEF reader draws each cell from its LEF. Those drawings are cleared and the kit's layouts read in
# their place, while the vias that the reader made stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(stream)

# hardened partitions
# Each partition's cell, named by its GDS's top cell, is left empty as a ghost cell, which that GDS fills.
# Every other cell of that GDS is already here by name (the kit's cells and vias) and is skipped.
partition_options = pya.LoadLayoutOptions()
partition_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for stream in partition_gds.split():
    source = pya.Layout()
    source.read(stream)
    name = source.top_cell().name
    cell = layout.cell(name)
    if cell is None:
        print(f"error: no instance of partition {name} in the design")
        sys.exit(1)
    cell.ghost_cell = True
    layout.read(stream, partition_options)
    if cell.is_empty():
        print(f"error: {stream} did not fill {name}")
        sys.exit(1)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)

errors = 0
empty = re.compile(allow_empty)
for cell in final.each_cell():
    if cell.is_empty():
        if empty.match(cell.name):
            print(f"note: {cell.name} has no layout in the kit and stays empty")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
for cell in final.each_cell():
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: {cell.name} is not placed under {design}")
        errors += 1

pins = sum(1 for index in final.layer_indexes() if final.get_info(index).datatype == 251)
print(f"pin layers on datatype 251: {pins}")
if errors:
    sys.exit(1)
final.write(gds)
