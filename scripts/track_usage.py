#!/usr/bin/env python3
import argparse
import re
import sys

import numpy

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42, "TopMetal1": 2.28}
HORIZONTAL = {"Metal3", "Metal5"}


def fail(message):
    print(f"track_usage: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="share of each layer's tracks that routed signal wires take, tile by tile")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tile-um", type=float, default=20.0)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the part of the die that the picture shows, in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True, help="PNG of the tiles' highest usage over the layers")
    parser.add_argument("--table", required=True, help="the fullest tiles of each layer")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"{args.def_file} cannot be read: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text)
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not units or not die or not nets:
        fail(f"{args.def_file} has no units, die area or NETS section")
    scale = float(units.group(1))
    width, height = int(die.group(1)) / scale, int(die.group(2)) / scale
    columns, rows = int(width // args.tile_um) + 1, int(height // args.tile_um) + 1
    length = {layer: numpy.zeros((rows, columns)) for layer in PITCH}

    segments = 0
    for chunk in re.split(r"\+ ROUTED|\n\s*NEW", nets.group(1)):
        words = chunk.split(None, 1)
        if len(words) < 2 or words[0] not in PITCH:
            continue
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", words[1].split("RECT")[0])
        last = None
        for x, y in points:
            point = (int(x), int(y)) if last is None else \
                (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and point != last:
                add_segment(length[words[0]], last, point, scale, args.tile_um)
                segments += 1
            last = point
    if segments == 0:
        fail(f"{args.def_file} has no routed signal wires")

    # a tile offers tile / pitch tracks of tile length on each layer
    usage = {layer: values * PITCH[layer] / (args.tile_um * args.tile_um) for layer, values in length.items()}
    highest = numpy.max(numpy.stack(list(usage.values())), axis=0)

    lines = ["layer\ttile_x_um\ttile_y_um\tusage_pct"]
    for layer, values in usage.items():
        order = numpy.argsort(values, axis=None)[::-1][:5]
        for index in order:
            row, column = numpy.unravel_index(index, values.shape)
            lines.append(f"{layer}\t{column * args.tile_um:.0f}\t{row * args.tile_um:.0f}\t{100 * values[row, column]:.1f}")
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")

    import matplotlib
    matplotlib.use("Agg")
    from matplotlib import pyplot
    x0, y0, x1, y1 = args.window or (0.0, 0.0, width, height)
    figure, axes = pyplot.subplots(figsize=(8, 8 * (y1 - y0) / (x1 - x0) + 0.6))
    image = axes.imshow(100 * highest, origin="lower", extent=(0, columns * args.tile_um, 0, rows * args.tile_um),
                        cmap="inferno", vmin=0, vmax=100, interpolation="nearest")
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(args.title)
    figure.colorbar(image, ax=axes, label=f"highest share of a layer's tracks taken, {args.tile_um:.0f} um tiles (%)")
    figure.savefig(args.out, dpi=110, bbox_inches="tight")
    print(f"track_usage: {segments} wire segments, highest tile {100 * highest.max():.1f}%, picture {args.out}")


def add_segment(grid, first, second, scale, tile):
    xa, ya = first[0] / scale, first[1] / scale
    xb, yb = second[0] / scale, second[1] / scale
    if ya == yb:
        low, high, fixed, along_x = min(xa, xb), max(xa, xb), ya, True
    elif xa == xb:
        low, high, fixed, along_x = min(ya, yb), max(ya, yb), xa, False
    else:
        return
    start = low
    while start < high:
        end = min(high, (int(start // tile) + 1) * tile)
        cell = int(start // tile)
        other = int(fixed // tile)
        if along_x:
            grid[other, cell] += end - start
        else:
            grid[cell, other] += end - start
        start = end


if __name__ == "__main__":
    main()
