import os
import re
import sys

import klayout.db as kdb
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_view import save_picture  # noqa: E402

# run as: openroad -threads 4 -python -exit -no_splash scripts/clock_tree_picture.py DESIGN.odb OUT.png
# Clock nets are drawn as the centre lines of their routed wires, or as a star from driver to loads if unrouted.
PORTS = ("core_clk", "cfg_clk")
TREE_CELL = re.compile(r"sg13g2_(buf_|dlygate|inv_|slgcp_|lgcp_)")
GATE_CELL = re.compile(r"sg13g2_(slgcp_|lgcp_)")
TREE_INPUTS = ("A", "CLK")
PALETTE = ["#67000d", "#a50f15", "#d7301f", "#f16913", "#e6a100", "#b8b800", "#7fbc41", "#2ca25f",
           "#1b9e77", "#17a2b8", "#2171b5", "#3f4fb5", "#6a51a3", "#9e4fa8", "#c51b7d", "#8c2d5a"]
MEMORY_COLOUR = "#303030"
SINK_COLOUR = "#d0d0d0"
OTHER_COLOUR = "#909090"
CELL_UM = 14
GATE_UM = 40
SINK_UM = 4
WIDTH, HEIGHT = 900, 500

if len(sys.argv) != 3:
    sys.exit("usage: clock_tree_picture.py DESIGN.odb OUT.png")
odb_path, image_path = sys.argv[1:3]

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
if database.getChip() is None:
    sys.exit(f"clock_tree_picture: {odb_path} holds no design")
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
if not clock_nets:
    sys.exit(f"clock_tree_picture: {odb_path} has no net of signal type CLOCK")

# levels from the clock ports
level_of = {}
frontier = []
for name in PORTS:
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        sys.exit(f"clock_tree_picture: port {name} missing or unconnected in {odb_path}")
    level_of[port.getNet().getName()] = 0
    frontier.append(port.getNet())
tree_cells = {}
while frontier:
    next_frontier = []
    for net in frontier:
        for load in net.getITerms():
            inst = load.getInst()
            if load.getMTerm().getName() not in TREE_INPUTS or not TREE_CELL.match(inst.getMaster().getName()):
                continue
            for output in inst.getITerms():
                driven = output.getNet()
                if not output.isOutputSignal() or driven is None or driven.getName() in level_of:
                    continue
                level_of[driven.getName()] = level_of[net.getName()] + 1
                tree_cells[inst.getName()] = (inst, level_of[driven.getName()])
                next_frontier.append(driven)
    frontier = next_frontier

kinds = {"buffers": 0, "delay cells": 0, "inverters": 0, "clock gates": 0}
for inst, _ in tree_cells.values():
    master = inst.getMaster().getName()
    if GATE_CELL.match(master):
        kinds["clock gates"] += 1
    elif master.startswith("sg13g2_dlygate"):
        kinds["delay cells"] += 1
    elif master.startswith("sg13g2_inv_"):
        kinds["inverters"] += 1
    else:
        kinds["buffers"] += 1
if kinds["buffers"] + kinds["delay cells"] + kinds["inverters"] == 0:
    sys.exit(f"clock_tree_picture: no clock tree in {odb_path}, "
             f"since no buffer or delay cell hangs below {' and '.join(PORTS)}")
level_count = max(level_of.values()) + 1

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("askeaton")
sink_layer = layout.layer(1, 0)
other_layer = layout.layer(2, 0)
wire_layers = [layout.layer(100 + level, 0) for level in range(len(PALETTE))]
cell_layers = [layout.layer(200 + level, 0) for level in range(len(PALETTE))]
gate_layers = [layout.layer(300 + level, 0) for level in range(len(PALETTE))]
memory_layer = layout.layer(20, 0)
text_layer = layout.layer(21, 0)
key_layer = layout.layer(22, 0)
key_gate_layer = layout.layer(23, 0)


def micron(x, y):
    return kdb.DPoint(x / scale, y / scale)


def box(rect):
    return kdb.DBox(rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale)


def outline(rect, width):
    corners = [rect.p1, kdb.DPoint(rect.right, rect.bottom), rect.p2, kdb.DPoint(rect.left, rect.top), rect.p1]
    return kdb.DPath(corners, width)


def diamond(centre, size):
    half = size / 2
    return kdb.DPolygon([kdb.DPoint(centre.x - half, centre.y), kdb.DPoint(centre.x, centre.y + half),
                         kdb.DPoint(centre.x + half, centre.y), kdb.DPoint(centre.x, centre.y - half)])


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return micron(x, y)
    return box(iterm.getInst().getBBox()).center()


def colour_index(level):
    return min(level, len(PALETTE) - 1)


die = box(block.getDieArea())
top.shapes(memory_layer).insert(outline(die, 3.0))

# clock nets by level, leaves thin
unrouted = 0
off_tree = 0
sinks = 0
nets_per_level = [0] * len(PALETTE)
nets = {net.getName(): net for net in clock_nets}
for name in level_of:
    nets.setdefault(name, block.findNet(name))
for name, net in nets.items():
    if name in level_of:
        layer = wire_layers[colour_index(level_of[name])]
        nets_per_level[colour_index(level_of[name])] += 1
    else:
        layer = other_layer
        off_tree += 1
    width = 8.0
    for load in net.getITerms():
        inst = load.getInst()
        if load.isInputSignal() and inst.getMaster().isSequential() and not inst.getMaster().isBlock() \
                and not TREE_CELL.match(inst.getMaster().getName()):
            point = pin_point(load)
            top.shapes(sink_layer).insert(kdb.DBox(point, point).enlarged(SINK_UM / 2))
            sinks += 1
            width = 2.0
    wire = net.getWire()
    if wire is None:
        unrouted += 1
        drivers = [pin_point(iterm) for iterm in net.getITerms() if iterm.isOutputSignal()]
        drivers += [box(port.getBBox()).center() for port in net.getBTerms()]
        loads = [pin_point(iterm) for iterm in net.getITerms() if iterm.isInputSignal()]
        for source in drivers[:1]:
            for target in loads:
                top.shapes(layer).insert(kdb.DPath([source, target], width))
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    previous = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            previous = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = micron(*decoder.getPoint()[:2])
            if previous is not None and point != previous:
                top.shapes(layer).insert(kdb.DPath([previous, point], width))
            previous = point
        opcode = decoder.next()

# tree cells and clock gates, each in the level of the net it drives
for inst, level in tree_cells.values():
    centre = box(inst.getBBox()).center()
    if GATE_CELL.match(inst.getMaster().getName()):
        top.shapes(gate_layers[colour_index(level)]).insert(diamond(centre, GATE_UM))
    else:
        half = CELL_UM / 2
        top.shapes(cell_layers[colour_index(level)]).insert(
            kdb.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

# memories outlined and named
text_size = die.height() / 28
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("RM_IHPSG13_"):
        continue
    frame = box(inst.getBBox())
    top.shapes(memory_layer).insert(outline(frame, 4.0))
    text = kdb.DText(inst.getName().split(".")[0].split("/")[0], kdb.DTrans(frame.center()))
    text.size = text_size
    text.halign = kdb.HAlign.HAlignCenter
    text.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# title above the die
database_name = "/".join(os.path.abspath(odb_path).split(os.sep)[-2:])
title = (f"{database_name}  {level_count} levels, "
         + ", ".join(f"{count} {kind}" for kind, count in kinds.items() if count))
if unrouted:
    title += f", {unrouted} unrouted"
text = kdb.DText(title, kdb.DTrans(kdb.DPoint(die.left, die.top + text_size * 1.2)))
text.size = text_size * 0.7
text.valign = kdb.VAlign.VAlignCenter
top.shapes(text_layer).insert(text)

# legend east of the die
entries = []
for level in range(min(level_count, len(PALETTE))):
    label = f"level {level}"
    if level == len(PALETTE) - 1 and level_count > len(PALETTE):
        label += " and up"
    entries.append((wire_layers[level], "wire", f"{label}  {nets_per_level[level]} nets"))
entries.append((key_layer, "cell", "buffer or delay cell"))
entries.append((key_gate_layer, "gate", "clock gate"))
entries.append((sink_layer, "cell", "register clock pin"))
if off_tree:
    entries.append((other_layer, "wire", f"clock nets off the tree {off_tree}"))
step = die.height() / len(entries)
x = die.right + 40
for index, (layer, marker, label) in enumerate(entries):
    y = die.top - (index + 0.5) * step
    if marker == "wire":
        top.shapes(layer).insert(kdb.DBox(x, y - step * 0.12, x + step * 0.8, y + step * 0.12))
    elif marker == "gate":
        top.shapes(layer).insert(diamond(kdb.DPoint(x + step * 0.4, y), step * 0.7))
    else:
        top.shapes(layer).insert(kdb.DBox(x + step * 0.15, y - step * 0.25, x + step * 0.65, y + step * 0.25))
    text = kdb.DText(label, kdb.DTrans(kdb.DPoint(x + step, y)))
    text.size = text_size * 0.7
    text.valign = kdb.VAlign.VAlignCenter
    top.shapes(text_layer).insert(text)

# the first layer in the list is drawn on top
styles = [(text_layer, "#000000", "#000000", 1), (memory_layer, MEMORY_COLOUR, MEMORY_COLOUR, 1)]
styles += [(key_layer, OTHER_COLOUR, OTHER_COLOUR, 1), (key_gate_layer, "#ffffff", "#000000", 2)]
styles += [(gate_layers[index], colour, "#000000", 2) for index, colour in enumerate(PALETTE)]
styles += [(cell_layers[index], colour, colour, 1) for index, colour in enumerate(PALETTE)]
styles += [(wire_layers[index], colour, colour, 1) for index, colour in enumerate(PALETTE)]
styles += [(other_layer, OTHER_COLOUR, OTHER_COLOUR, 1), (sink_layer, SINK_COLOUR, SINK_COLOUR, 1)]
box = kdb.DBox(die.left - 20, die.bottom - 20, die.right + die.width() * 0.4, die.top + text_size * 2.4)
save_picture(layout, styles, box, image_path, WIDTH, HEIGHT, text_size)

size = os.path.getsize(image_path)
print(f"clock_tree_picture: {image_path} {size} bytes from {odb_path}; {level_count} levels, "
      + ", ".join(f"{count} {kind}" for kind, count in kinds.items())
      + f", {len(nets)} clock nets ({unrouted} unrouted, {off_tree} off the tree), {sinks} register clock pins")
if size > 300_000:
    sys.exit("clock_tree_picture: picture larger than 300 kB")
