import re
import sys
from collections import defaultdict

import odb

NORTH = ("iss_", "rd_", "cmp_", "aw_", "ow_", "bist_", "rst_n", "scan_", "test_mode", "clk")
SOUTH = ("alu_", "res_")
LANE_BUSES = ("aw_data", "ow_data", "ow_mask", "alu_src0", "alu_src1", "alu_src2", "res_data", "res_mask")
LANE_FIFTHS = (0, 1, 3, 4)
UTILIZATION_BAND = 0.04
TOP_SIGNAL_LAYER = "M6"
CHAINS = 16

level, database = sys.argv[1], sys.argv[2]
settings = {}
with open(f"flow/{level}/settings.tcl") as file:
    for line in file:
        match = re.match(r"set (\w+) (\S+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2)

db = odb.read_db(odb.dbDatabase.create(), database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def fail(message):
    failures.append(message)
    print("FAIL", message)


def microns(value):
    return value / dbu


# utilization
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
occupied = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
utilization = occupied / (core.dx() * core.dy())
target = float(settings["target_utilization"])
print(f"utilization {100 * utilization:.1f}% (target {100 * target:.0f}%)")
if abs(utilization - target) > UTILIZATION_BAND:
    fail(f"utilization {100 * utilization:.1f}% is outside {100 * target:.0f} +- {100 * UTILIZATION_BAND:.0f}%")

# macros
site_width = block.getRows()[0].getSite().getWidth()
row_height = block.getRows()[0].getSite().getHeight()
for inst in macros:
    box = inst.getBBox()
    name = inst.getName()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"macro {name} is outside the core")
    if (box.xMin() - core.xMin()) % site_width or (box.yMin() - core.yMin()) % row_height:
        fail(f"macro {name} is off the placement grid")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"macro {name} is not fixed ({inst.getPlacementStatus()})")
for first in range(len(macros)):
    for second in range(first + 1, len(macros)):
        a, b = macros[first].getBBox(), macros[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            fail(f"macros {macros[first].getName()} and {macros[second].getName()} overlap")

# orientation
temporary = sorted((inst for inst in macros if inst.getMaster().getName() == "fakeregfile_128x64"),
                   key=lambda inst: inst.getBBox().xMin())
attribute = [inst for inst in macros if inst.getMaster().getName() == "fakeram_256x128"]
for index, inst in enumerate(temporary):
    expected = "R0" if index % 2 == 0 else "MY"
    if inst.getOrient() != expected:
        fail(f"temporary macro {inst.getName()} is {inst.getOrient()}, expected {expected}")
    if index % 2 == 1 and not 0 <= inst.getBBox().xMin() - temporary[index - 1].getBBox().xMax() < site_width:
        fail(f"temporary macro {inst.getName()} is not back to back with its pair")
    if inst.getBBox().yMin() < (core.yMin() + core.yMax()) // 2:
        fail(f"temporary macro {inst.getName()} is not in the upper half")
for inst in attribute:
    if inst.getOrient() != "MY":
        fail(f"attribute macro {inst.getName()} is {inst.getOrient()}, expected MY")
    if inst.getBBox().xMin() != core.xMin():
        fail(f"attribute macro {inst.getName()} is not at the west core edge")

# keep-outs
halo = round(float(settings["macro_halo"]) * dbu)
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
for inst in macros:
    box = inst.getBBox()
    wanted = (max(core.xMin(), box.xMin() - halo), max(core.yMin(), box.yMin() - halo),
              min(core.xMax(), box.xMax() + halo), min(core.yMax(), box.yMax() + halo))
    if not any(b.xMin() <= wanted[0] and b.yMin() <= wanted[1] and b.xMax() >= wanted[2] and b.yMax() >= wanted[3]
               for b in blockages):
        fail(f"macro {inst.getName()} has no keep-out of {settings['macro_halo']} um")
    for row in block.getRows():
        row_box = row.getBBox()
        if row_box.xMin() < wanted[2] and wanted[0] < row_box.xMax() and \
                row_box.yMin() < wanted[3] and wanted[1] < row_box.yMax():
            fail(f"row {row.getName()} reaches into the keep-out of {inst.getName()}")
            break

# pins
bus_width = defaultdict(int)
for bterm in block.getBTerms():
    match = re.match(r"(.*)\[(\d+)\]$", bterm.getName())
    if match:
        bus_width[match.group(1)] = max(bus_width[match.group(1)], int(match.group(2)) + 1)
fifth = die.dx() / 5
top_layer = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"port {name} is not placed")
        continue
    box = boxes[0]
    if box.getTechLayer().getRoutingLevel() > top_layer:
        fail(f"port {name} is on {box.getTechLayer().getName()}, above {TOP_SIGNAL_LAYER}")
    side = "north" if name.startswith(NORTH) else "south" if name.startswith(SOUTH) else None
    if side == "north" and box.yMax() != die.yMax() or side == "south" and box.yMin() != die.yMin():
        fail(f"port {name} is not on the {side} edge")
    if side is None:
        fail(f"port {name} has no edge in the plan")
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match and match.group(1) in LANE_BUSES:
        lane = int(match.group(2)) // (bus_width[match.group(1)] // 4)
        centre = (box.xMin() + box.xMax()) / 2 - die.xMin()
        if int(centre // fifth) != LANE_FIFTHS[lane]:
            fail(f"port {name} of lane {lane} is outside fifth {LANE_FIFTHS[lane]} of its edge")

# routing layers
if not settings["signal_layers"].endswith(TOP_SIGNAL_LAYER):
    fail(f"signal layers {settings['signal_layers']} do not end on {TOP_SIGNAL_LAYER}")
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top_layer:
                fail(f"supply net {net.getName()} has a strap on {layer.getName()}")
                break

# scan chains
flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
if plain:
    fail(f"{len(plain)} flops are not scan flops")


def source_port(net):
    """The port that drives a net, through the buffers that repair inserted."""
    for _ in range(32):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            return None
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


enable_nets = {}
for inst in flops:
    net = inst.findITerm("SE").getNet()
    if net.getName() not in enable_nets:
        enable_nets[net.getName()] = source_port(net)
    if enable_nets[net.getName()] != "scan_en":
        fail(f"scan flop {inst.getName()} has SE off scan_en")
        break


def shift_targets(net, end):
    """SI pins of unvisited flops, and whether the chain's output is reached, through repair buffers."""
    targets, reached, queue, seen = [], False, [net], set()
    while queue:
        current = queue.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        reached = reached or current.getName() == end
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI" and inst.getName() not in visited:
                targets.append(inst)
            elif iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        queue.append(output.getNet())
    return targets, reached


visited = set()
lengths = []
for chain in range(CHAINS):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    end = block.findBTerm(f"scan_out[{chain}]").getNet().getName()
    length = 0
    last = None
    while True:
        following, reached = shift_targets(net, end)
        if len(following) == 1:
            last = following[0]
            visited.add(last.getName())
            length += 1
            net = last.findITerm("QN").getNet()
            continue
        if not following and reached:
            break
        fail(f"chain {chain} breaks after {length} flops")
        break
    lengths.append(length)
    if last is not None and "first_stage" in last.getName():
        fail(f"chain {chain} ends on synchronizer stage {last.getName()}")
print(f"scan chains {len(lengths)}, {min(lengths)} to {max(lengths)} flops, {len(flops)} scan flops")
if len(visited) != len(flops):
    fail(f"{len(flops) - len(visited)} scan flops are on no chain")
if max(lengths) - min(lengths) > 1:
    fail(f"chains are unbalanced ({min(lengths)} to {max(lengths)} flops)")

print("floorplan check:", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
sys.exit(1 if failures else 0)
