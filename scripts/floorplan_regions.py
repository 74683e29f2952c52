#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

HORIZONTAL = ("Metal1", "Metal3", "Metal5")
TRACK_PITCH = 0.42


def fail(message):
    print(f"floorplan_regions: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def section(text, name):
    match = re.search(rf"\n{name} (\d+) ;(.*?)\nEND {name}", text, re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, sizes, macro_master):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or no die area")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]

    rows = re.findall(r"\nROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text)
    if not rows:
        fail(f"{path} has no rows")
    core = [min(int(row[0]) for row in rows) / scale, min(int(row[1]) for row in rows) / scale,
            max(int(row[0]) + int(row[2]) * int(row[3]) for row in rows) / scale,
            max(int(row[1]) for row in rows) / scale + 3.78]

    count, components = section(text, "COMPONENTS")
    cells = []
    for statement in components.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            if statement.strip():
                fail(f"unparsed component: {statement.strip()[:80]}")
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, int(x) / scale, int(y) / scale, width, height))
    if len(cells) != count:
        fail(f"{len(cells)} placed components read, the DEF declares {count}")

    macros = [cell for cell in cells if cell[1] == macro_master]
    if len(macros) != 16:
        fail(f"{len(macros)} macros of {macro_master} in the DEF, the block has 16")

    count, nets = section(text, "NETS")
    segments = []
    for chunk in re.split(r"\+ ROUTED|\n\s*NEW", nets):
        words = chunk.split(None, 1)
        if len(words) < 2 or not words[0].startswith(("Metal", "TopMetal")):
            continue
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", words[1].split("RECT")[0])
        last = None
        for x, y in points:
            if last is None:
                point = (int(x), int(y))
            else:
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if point[1] == last[1] and point[0] != last[0]:
                    segments.append((words[0], point[1] / scale, min(point[0], last[0]) / scale,
                                     max(point[0], last[0]) / scale))
            last = point
    if not segments:
        fail(f"{path} has no routed wires")
    return die_box, core, cells, macros, segments


def regions_of(core, macros):
    west = sorted((cell for cell in macros if cell[2] < (core[0] + core[2]) / 2), key=lambda cell: -cell[3])
    east = sorted((cell for cell in macros if cell[2] >= (core[0] + core[2]) / 2), key=lambda cell: -cell[3])
    if len(west) != 8 or len(east) != 8:
        fail("the macros do not stand in two columns of eight")
    regions = []
    for side, column in (("west", west), ("east", east)):
        left = min(cell[2] for cell in column)
        right = max(cell[2] + cell[4] for cell in column)
        boxes = [(cell[3], cell[3] + cell[5]) for cell in column]
        regions.append((f"{side} margin north", left, boxes[0][1], right, core[3]))
        for pair in range(4):
            upper, lower = boxes[2 * pair], boxes[2 * pair + 1]
            regions.append((f"{side} channel {pair}", left, lower[1], right, upper[0]))
            if pair < 3:
                regions.append((f"{side} gap {pair}", left, boxes[2 * pair + 2][1], right, lower[0]))
        regions.append((f"{side} margin south", left, core[1], right, boxes[-1][0]))
        if side == "west":
            regions.append(("west strip", core[0], core[1], left, core[3]))
            centre_left = right
        else:
            regions.append(("east strip", right, core[1], core[2], core[3]))
            centre_right = left
    regions.append(("centre", centre_left, core[1], centre_right, core[3]))
    return regions


def kind_of(master):
    if master.startswith("sg13g2_decap"):
        return "decap"
    if master.startswith("sg13g2_fill"):
        return "fill"
    return "cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, core, cells, macros, segments = read_def(args.def_file, sizes, args.macro)
    regions = regions_of(core, macros)

    # cell area by the region that holds its centre
    area = defaultdict(lambda: defaultdict(float))
    counted = 0
    for name, master, x, y, width, height in cells:
        if master == args.macro:
            continue
        cx, cy = x + width / 2, y + height / 2
        for region in regions:
            if region[1] <= cx < region[3] and region[2] <= cy < region[4]:
                area[region[0]][kind_of(master)] += width * height
                counted += 1
                break
    placed = sum(1 for cell in cells if cell[1] != args.macro)
    if counted != placed:
        fail(f"{placed - counted} cells stand in no region")

    # wires along each channel and gap, across cuts at a quarter, half and three quarters of
    # the column, and along the strips and margins across a cut at their middle
    lines = [f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um"]
    lines.append("region\tx0\ty0\tx1\ty1\twidth\theight\tarea_mm2\tcells_mm2\tdecap_mm2\tcell_share\t"
                 "tracks\tmetal1\tmetal3\tmetal5\tcut")
    for name, x0, y0, x1, y1 in regions:
        width, height = x1 - x0, y1 - y0
        region_area = width * height
        along_y = "strip" in name or name == "centre"
        crossings = []
        fractions = (0.5,) if along_y else (0.25, 0.5, 0.75)
        for fraction in fractions:
            cut = x0 + fraction * width
            counts = {layer: 0 for layer in HORIZONTAL}
            for layer, y, xa, xb in segments:
                if layer in counts and y0 <= y <= y1 and xa < cut < xb:
                    counts[layer] += 1
            crossings.append((sum(counts.values()), cut, counts))
        total, cut, counts = max(crossings, key=lambda entry: entry[0])
        tracks = int(height / TRACK_PITCH)
        lines.append(f"{name}\t{x0:.2f}\t{y0:.2f}\t{x1:.2f}\t{y1:.2f}\t{width:.2f}\t{height:.2f}\t"
                     f"{region_area / 1e6:.4f}\t{area[name]['cells'] / 1e6:.4f}\t{area[name]['decap'] / 1e6:.4f}\t"
                     f"{area[name]['cells'] / region_area if region_area else 0:.3f}\t{tracks}\t"
                     f"{counts['Metal1']}\t{counts['Metal3']}\t{counts['Metal5']}\t{cut:.1f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
