#!/usr/bin/env python3
"""Share of the Metal5 and TopMetal1 tracks that the supply grid blocks and that signal wires use, by region."""
import argparse
import re
import sys

import numpy

# routing direction, track pitch and the clearance a signal wire needs from a wide shape, in um
LAYERS = {"Metal5": ("horizontal", 0.42, 0.21 + 0.10), "TopMetal1": ("vertical", 2.28, 1.64 + 0.82)}
VIA_RULE = re.compile(
    r"^\s*- (\S+) \+ VIARULE \S+ \+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
    r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)")


def read_def(path):
    units = None
    die = None
    vias = {}
    components = {}
    special = []
    signal = {layer: [] for layer in LAYERS}
    section = None
    for line in open(path):
        if units is None:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = float(match.group(1))
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        for name in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
            if line.startswith(name + " "):
                section = name
        if line.startswith("END "):
            section = None
            continue
        if section == "VIAS":
            match = VIA_RULE.match(line)
            if match:
                (name, cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows,
                 columns) = match.groups()
                cut_x, cut_y, space_x, space_y = int(cut_x), int(cut_y), int(space_x), int(space_y)
                rows, columns = int(rows), int(columns)
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                vias[name] = {bottom: (width + 2 * int(bottom_x), height + 2 * int(bottom_y)),
                              top: (width + 2 * int(top_x), height + 2 * int(top_y))}
        elif section == "COMPONENTS":
            match = re.match(r"^\s*- (\S+) (RM_\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components[match.group(1)] = (int(match.group(3)), int(match.group(4)))
        elif section in ("SPECIALNETS", "NETS"):
            match = re.search(r"(?:ROUTED|NEW) (\w+)(?: (\d+))?(?: \+ SHAPE \w+)?((?: \( [-\d* ]+ \))+)(?: (\S+))?", line)
            if not match:
                continue
            layer, width, points, via = match.groups()
            coordinates = []
            last = [None, None]
            for x, y in POINT.findall(points):
                last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
                coordinates.append(tuple(last))
            if section == "SPECIALNETS":
                special.append((layer, int(width or 0), coordinates, via))
            elif layer in LAYERS and len(coordinates) == 2:
                signal[layer].append(coordinates)
    if units is None or die is None:
        sys.exit(f"grid_tracks: {path} has no units or die area")
    return units, die, vias, components, special, signal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-width", type=float, default=702.83)
    parser.add_argument("--macro-height", type=float, default=136.97)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    units, die, vias, components, special, signal = read_def(args.def_path)
    if len(components) != 16:
        sys.exit(f"grid_tracks: {len(components)} macros found, 16 expected")
    boxes = [(x / units, y / units, x / units + args.macro_width, y / units + args.macro_height)
             for x, y in components.values()]
    middle = die[2] / units / 2
    centre = (max(box[2] for box in boxes if box[0] < middle), min(box[0] for box in boxes if box[0] > middle))
    # pin channels: the gaps of about 110 um between the two macros of a pair, in both columns
    channels = []
    for column in (lambda box: box[0] < middle, lambda box: box[0] > middle):
        stack = sorted((box for box in boxes if column(box)), key=lambda box: box[1])
        for lower, upper in zip(stack, stack[1:]):
            if 60.0 < upper[1] - lower[3] < 200.0:
                channels.append((lower[0], lower[3], lower[2], upper[1]))
    if len(channels) != 8:
        sys.exit(f"grid_tracks: {len(channels)} pin channels found, 8 expected")
    height = die[3] / units
    regions = {"centre": [(centre[0], 0.0, centre[1], height)], "channels": channels}

    for layer, (direction, pitch, clearance) in LAYERS.items():
        shapes = []
        for shape_layer, width, coordinates, via in special:
            if via and via in vias and layer in vias[via]:
                along, across = vias[via][layer]
                x, y = coordinates[0]
                shapes.append(((x - along / 2) / units, (y - across / 2) / units,
                               (x + along / 2) / units, (y + across / 2) / units))
            elif shape_layer == layer and len(coordinates) == 2 and width:
                (x0, y0), (x1, y1) = coordinates
                half = width / 2
                if y0 == y1:
                    shapes.append((min(x0, x1) / units, (y0 - half) / units, max(x0, x1) / units, (y0 + half) / units))
                else:
                    shapes.append(((x0 - half) / units, min(y0, y1) / units, (x0 + half) / units, max(y0, y1) / units))
        wires = signal[layer]
        for region, rectangles in regions.items():
            blocked = 0.0
            used = 0.0
            total = 0.0
            for left, bottom, right, top in rectangles:
                step = 0.5
                if direction == "horizontal":
                    tracks = numpy.arange(numpy.ceil(bottom / pitch) * pitch, top, pitch)
                    cells = numpy.arange(left, right, step)
                    grid = numpy.zeros((len(tracks), len(cells)), dtype=bool)
                    for x0, y0, x1, y1 in shapes:
                        rows = (tracks > y0 - clearance) & (tracks < y1 + clearance)
                        columns = (cells + step > x0) & (cells < x1)
                        if rows.any() and columns.any():
                            grid[numpy.ix_(rows, columns)] = True
                    length = right - left
                else:
                    tracks = numpy.arange(numpy.ceil(left / pitch) * pitch, right, pitch)
                    cells = numpy.arange(bottom, top, step)
                    grid = numpy.zeros((len(tracks), len(cells)), dtype=bool)
                    for x0, y0, x1, y1 in shapes:
                        rows = (tracks > x0 - clearance) & (tracks < x1 + clearance)
                        columns = (cells + step > y0) & (cells < y1)
                        if rows.any() and columns.any():
                            grid[numpy.ix_(rows, columns)] = True
                    length = top - bottom
                blocked += grid.sum() * step
                total += len(tracks) * length
                for (x0, y0), (x1, y1) in wires:
                    x0, y0, x1, y1 = x0 / units, y0 / units, x1 / units, y1 / units
                    if direction == "horizontal":
                        if bottom <= y0 <= top:
                            used += max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))
                    elif left <= x0 <= right:
                        used += max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
            print(f"{args.label}\t{layer}\t{region}\tgrid_blocked_pct {100 * blocked / total:.1f}\t"
                  f"signal_used_pct {100 * used / total:.1f}")


if __name__ == "__main__":
    main()
