#!/usr/bin/env python3
import argparse
import filecmp
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser(description="read the hand-off GDS back and hold it to the routed block")
parser.add_argument("--gds", required=True)
parser.add_argument("--reference", required=True, help="final layout stream of the flow")
parser.add_argument("--def", dest="layout_def", required=True, help="routed block")
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True, help="rows of views.txt")
args = parser.parse_args()

# GDS layers of the kit's map: drawing, pin and label of each routing layer
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
CHIP_LAYERS = {"TopVia2": 133, "TopMetal2": 134}
LABEL = 25


def read_def(path):
    pins = {}
    masters = set()
    declared = {}
    components = 0
    units = die = None
    section = None
    pin = None
    with open(path) as layout:
        for line in layout:
            if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
                units = int(match[1])
            elif match := re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                die = tuple(int(value) for value in match.groups())
            elif match := re.match(r"(COMPONENTS|PINS) (\d+)", line):
                section = match[1]
                declared[section] = int(match[2])
            elif line.startswith("END PINS"):
                break
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "COMPONENTS" and (match := re.match(r"\s+- \S+ (\S+)", line)):
                masters.add(match[1])
                components += 1
            elif section == "PINS":
                if match := re.match(r"\s+- (\S+) \+ NET", line):
                    pin = {"name": match[1], "boxes": []}
                if match := re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line):
                    pin["boxes"].append((match[1], *(int(value) for value in match.groups()[1:])))
                if match := re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line):
                    if match[3] != "N":
                        sys.exit(f"handoff_gds: pin {pin['name']} is placed {match[3]}, which this check does not read")
                    x, y = int(match[1]), int(match[2])
                    pin["boxes"] = [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin["boxes"]]
                if line.rstrip().endswith(";"):
                    pins[pin["name"]] = pin["boxes"]
    if units is None or die is None or not pins or not masters:
        sys.exit(f"handoff_gds: {path} has no units, outline, pins or components")
    if declared != {"COMPONENTS": components, "PINS": len(pins)}:
        sys.exit(f"handoff_gds: read {components} components and {len(pins)} pins of {path}, which declares {declared}")
    return units, die, pins, masters


units, die, pins, masters = read_def(args.layout_def)
faults = []

if not filecmp.cmp(args.gds, args.reference, shallow=False):
    faults.append(f"{args.gds} differs from {args.reference}")

layout = kdb.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    sys.exit(f"handoff_gds: top cells {tops}, expected {args.top} alone")
top = layout.top_cell()
scale = round(1 / layout.dbu) / units

# every cell of the routed block is laid out
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    faults.append(f"{len(ghosts)} cells are referenced and not defined, first {ghosts[0]}")
for master in sorted(masters):
    cell = layout.cell(master)
    if cell is None or cell.bbox().empty():
        faults.append(f"cell {master} of the routed block has no layout")

# outline: the die and the pin shapes that reach past it
left, bottom, right, upper = die
for boxes in pins.values():
    for _, x0, y0, x1, y1 in boxes:
        left, bottom, right, upper = min(left, x0), min(bottom, y0), max(right, x1), max(upper, y1)
expected = kdb.Box(*(round(value * scale) for value in (left, bottom, right, upper)))
if top.bbox() != expected:
    faults.append(f"extent {top.bbox()} against {expected} from the routed block")

# nothing on the chip's layers
for name, number in CHIP_LAYERS.items():
    for datatype in (0, 2, 4, 22, LABEL):
        index = layout.find_layer(number, datatype)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            faults.append(f"shapes on {name} ({number}/{datatype})")

# a label of each pin's name over its shape
labels = {}
for name, number in LAYERS.items():
    index = layout.find_layer(number, LABEL)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        shape = shapes.shape()
        if shape.is_text():
            text = shape.text.transformed(shapes.trans())
            labels.setdefault(text.string, []).append((name, text.x, text.y))
        shapes.next()
unlabelled = []
for name, boxes in pins.items():
    found = False
    for layer, x0, y0, x1, y1 in boxes:
        for label_layer, x, y in labels.get(name, []):
            if label_layer == layer and x0 * scale <= x <= x1 * scale and y0 * scale <= y <= y1 * scale:
                found = True
    if not found:
        unlabelled.append(name)
if unlabelled:
    faults.append(f"{len(unlabelled)} pins have no label over their shape, first {unlabelled[0]}")

used = sorted({info.layer for info in (layout.get_info(index) for index in layout.layer_indexes())
               if not top.begin_shapes_rec(layout.find_layer(info)).at_end()})
width = (die[2] - die[0]) / units
height = (die[3] - die[1]) / units
row = [f"{args.top}.gds", "KLayout",
       f"same bytes as the final layout stream, one top cell {args.top}, {layout.cells()} cells, none missing, "
       f"extent of the {width:g} by {height:g} um die and its pins, {len(pins)} pins labelled over their shapes, "
       f"no shape on TopVia2 or TopMetal2 (GDS layers in use {', '.join(str(number) for number in used)})",
       "pass"]
print("\t".join(row))
if faults:
    for fault in faults:
        print(f"FAULT {fault}")
    sys.exit(1)
with open(args.out, "w") as table:
    table.write("\t".join(row) + "\n")
