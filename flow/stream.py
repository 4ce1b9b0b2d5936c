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

# wire ends
# The detailed router ends some wires with a point a few nanometres past the one before it and no
# extension, as in "( 152760 * ) ( 152757 * 0 )". The DEF reader joins a segment shorter than half the
# wire's width to the path before it, and that path then ends without the half-width extension that its
# last corner has in the database: top-route-7's GDS lacked 6 nm of M2 at 13 such ends. Each such short
# segment is written as a path of its own, which is the same geometry by the DEF's rules, into a copy of
# the DEF beside the GDS.
SHORT_SEGMENT = 40  # DEF units (nm): longer segments the reader splits off itself
VIA_LAYERS = re.compile(r"(?i)via(\d)_?(\d)")


def split_short_ends(tokens):
    """Rewrites the wiring of one net's tokens; returns the tokens and the number of segments split off."""
    out = []
    layer = None
    last = None  # the last point
    previous_point = False  # the token before this one closed a point
    items = 0  # points and vias of the current path
    before_last = 0  # points and vias of the current path before the last point
    split = 0
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW") and i + 1 < len(tokens):
            out += [token, tokens[i + 1]]
            layer = tokens[i + 1]
            last = None
            previous_point = False
            items = 0
            i += 2
            continue
        if token == "(" and layer is not None:
            end = tokens.index(")", i)
            values = tokens[i + 1:end]
            if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                raise ValueError(f"unparsed point {' '.join(tokens[i:end + 1])}")
            x = int(last[0]) if values[0] == "*" else int(values[0])
            y = int(last[1]) if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) == 3 else None
            # a path of two points alone the reader draws as it is
            if previous_point and before_last > 0 and extension is not None \
                    and abs(x - last[0]) + abs(y - last[1]) < SHORT_SEGMENT:
                out += ["NEW", layer, "(", str(last[0]), str(last[1]), ")", "(", str(x), str(y), extension, ")"]
                split += 1
            else:
                out += tokens[i:end + 1]
            last = (x, y)
            previous_point = True
            before_last = items
            items += 1
            i = end + 1
            continue
        previous_point = False
        if token == "RECT" and layer is not None:
            # a patch, a rectangle about the last point
            end = tokens.index(")", i)
            out += tokens[i:end + 1]
            i = end + 1
            continue
        if token in ("+", ";"):
            layer = None
        elif layer is not None:
            # the wiring holds only points and vias; any other statement in it stops the stream
            match = VIA_LAYERS.match(token)
            if match is None:
                raise ValueError(f"unparsed token {token} after layer {layer}")
            pair = [f"M{match.group(1)}", f"M{match.group(2)}"]
            if layer not in pair:
                raise ValueError(f"via {token} does not touch {layer}")
            layer = pair[1] if layer == pair[0] else pair[0]
            items += 1
        out.append(token)
        i += 1
    return out, split


stream_def = os.path.splitext(gds)[0] + "_stream.def"
split = 0
with open(design_def) as source, open(stream_def, "w") as target:
    in_nets = False
    statement = []
    for line in source:
        if not in_nets:
            target.write(line)
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            target.write(line)
            in_nets = False
            continue
        statement += line.split()
        if statement and statement[-1] == ";":
            tokens, count = split_short_ends(statement)
            split += count
            target.write(" ".join(tokens).replace(" NEW ", "\n  NEW ") + "\n")
            statement = []
print(f"wire ends: {split} short end segments written as paths of their own")

layout = pya.Layout()
layout.read(stream_def, options)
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
