import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
# cells come from their LEF, since the kit's layouts are not read here
lefdef.macro_resolution_mode = 1
# abstracts of hardened partitions, given by make
partition_lefs = [os.path.abspath(path) for path in globals().get("lefs", "").split()]
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + sorted(path for path in glob.glob(os.path.join(platform, "lef", "*.lef")) if "tech" not in path)
    + partition_lefs
)
partitions = set()
for path in partition_lefs:
    with open(path) as lef:
        partitions.update(line.split()[1] for line in lef if line.startswith("MACRO "))
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# one layer for each kind of cell
kinds = [
    ("core", 0x000000),
    ("logic", 0x7fa7d9),
    ("buffer", 0xb9d3a0),
    ("flop", 0xe08a4f),
    ("clock gate", 0xd62728),
    ("tap", 0x999999),
    ("macro", 0x4d4d4d),
    ("partition", 0xd9d9d9),
]
picture = pya.Layout()
picture.dbu = layout.dbu
cell = picture.create_cell(top.name)
layers = {name: picture.layer(index, 0, name) for index, (name, _) in enumerate(kinds)}


def kind(master):
    if master in partitions:
        return "partition"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if master.startswith(("SDFH", "DFF")):
        return "flop"
    if master.startswith("ICG"):
        return "clock gate"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("BUF", "INV", "HB")):
        return "buffer"
    return "logic"


cell.shapes(layers["core"]).insert(top.bbox())
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA"):
        continue
    cell.shapes(layers[kind(instance.cell.name)]).insert(instance.bbox())

# drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.clear_layers()
for number, (name, colour) in enumerate(kinds):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name == "core" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 1000)
