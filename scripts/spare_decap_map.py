#!/usr/bin/env python3
import argparse
import re
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.image
import matplotlib.patches
import matplotlib.pyplot as plt
import numpy as np


def fail(message):
    print(f"spare_decap_map: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    master = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and master:
                    sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_layout(path, sizes):
    with open(path) as def_file:
        text = def_file.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    cells = []
    pattern = re.compile(r"^\s*- (\S+) (\S+)(?: \+ \w+)*? \+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.M)
    for found in pattern.finditer(text):
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            fail(f"master {master} of {name} is in no LEF")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((name, master, int(x) / scale, int(y) / scale, width, height))
    if not cells:
        fail(f"{path} places no cell")
    return outline, cells


def main():
    parser = argparse.ArgumentParser(description="picture of the routed block beside a map of its spare clusters and decap")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--picture", help="the routed block's picture, shown on the left")
    parser.add_argument("--tile", type=float, default=20.0, help="tile of the decap map in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline, cells = read_layout(args.layout, read_sizes(args.lef))
    x0, y0, x1, y1 = outline
    columns = int(np.ceil((x1 - x0) / args.tile))
    rows = int(np.ceil((y1 - y0) / args.tile))
    decap = np.zeros((rows, columns))
    clusters = {}
    macros = []
    for name, master, x, y, width, height in cells:
        if master.startswith("sg13g2_decap_"):
            decap[int((y - y0) / args.tile), int((x - x0) / args.tile)] += width * height
        elif name.startswith("spare_c"):
            clusters.setdefault(name.split("_")[1], []).append((x + width / 2, y + height / 2))
        elif not master.startswith("sg13g2_"):
            macros.append((x, y, width, height))
    if not clusters:
        fail(f"{args.layout} holds no spare cell")
    if not decap.any():
        fail(f"{args.layout} holds no decap cell")

    panels = 2 if args.picture else 1
    figure, axes = plt.subplots(1, panels, figsize=(8 * panels, 6.2))
    axes = np.atleast_1d(axes)
    if args.picture:
        axes[0].imshow(matplotlib.image.imread(args.picture))
        axes[0].set_axis_off()
        axes[0].set_title("routed block")
    chart = axes[-1]
    chart.set_facecolor("white")
    shown = chart.imshow(100.0 * decap / args.tile ** 2, origin="lower", extent=(x0, x1, y0, y1), cmap="Blues", vmin=0, vmax=60)
    for x, y, width, height in macros:
        chart.add_patch(matplotlib.patches.Rectangle((x, y), width, height, facecolor="0.75", edgecolor="0.4", linewidth=0.5))
    for number, places in sorted(clusters.items()):
        centre = np.mean(places, axis=0)
        chart.add_patch(matplotlib.patches.Polygon([(centre[0] - 150, centre[1]), (centre[0], centre[1] + 150),
                                                    (centre[0] + 150, centre[1]), (centre[0], centre[1] - 150)],
                                                   fill=False, edgecolor="tab:red", linewidth=0.3, alpha=0.5))
        chart.plot(*centre, marker="o", markersize=3, color="tab:red")
    chart.set_xlim(x0, x1)
    chart.set_ylim(y0, y1)
    chart.set_aspect("equal")
    chart.set_xlabel("x (um)")
    chart.set_ylabel("y (um)")
    chart.set_title(f"{len(clusters)} spare clusters (red, 150 um reach) and decap (blue, % of each {args.tile:g} um tile)")
    figure.colorbar(shown, ax=chart, shrink=0.7, label="decap area (%)")
    if args.title:
        figure.suptitle(args.title)
    figure.tight_layout()
    figure.savefig(args.out, dpi=100)
    print(f"spare_decap_map: {len(clusters)} clusters, {int(decap.sum())} um2 of decap, written to {args.out}")


if __name__ == "__main__":
    main()
