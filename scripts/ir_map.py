#!/usr/bin/env python3
import argparse
import csv
import sys
import tomllib
from pathlib import Path

import matplotlib
import numpy

matplotlib.use("Agg")
from matplotlib import pyplot

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def cannot_run(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read_voltages(path):
    if not path.is_file():
        cannot_run(f"no voltage file {path}")
    raw = path.read_bytes()
    # a file cut short mostly ends inside a row, whose last number may still parse
    if not raw.endswith(b"\n"):
        cannot_run(f"{path} does not end with a complete row")
    rows = csv.reader(raw.decode().splitlines())
    if next(rows, None) != HEADER:
        cannot_run(f"{path} does not start with the header {','.join(HEADER)}")
    instances = set()
    points = []
    for number, row in enumerate(rows, 2):
        try:
            if len(row) != len(HEADER):
                raise ValueError(len(row))
            points.append((float(row[3]), float(row[4]), float(row[5])))
        except ValueError:
            cannot_run(f"{path}:{number}: unreadable row: {','.join(row)[:120]}")
        instances.add(row[0])
    if not points:
        cannot_run(f"{path} holds no pins")
    return numpy.array(points), instances


def feed_points(config, net):
    if not config.is_file():
        cannot_run(f"no sign-off configuration {config}")
    sources = tomllib.loads(config.read_text()).get("power", {}).get("sources", {}).get(net)
    if not sources:
        cannot_run(f"{config} gives no sources for {net}")
    return [(float(x), float(y)) for _, x, y in sources]


def draw(net, points, drop, feeds, worst, supply, bin_um, title, picture, scale_mv):
    # the worst drop of the pins in each bin
    x_edges = numpy.arange(points[:, 0].min(), points[:, 0].max() + bin_um, bin_um)
    y_edges = numpy.arange(points[:, 1].min(), points[:, 1].max() + bin_um, bin_um)
    columns = numpy.clip(numpy.digitize(points[:, 0], x_edges) - 1, 0, len(x_edges) - 1)
    rows = numpy.clip(numpy.digitize(points[:, 1], y_edges) - 1, 0, len(y_edges) - 1)
    grid = numpy.full((len(y_edges), len(x_edges)), -numpy.inf)
    numpy.maximum.at(grid, (rows, columns), drop * 1000.0)
    grid = numpy.ma.masked_invalid(numpy.where(numpy.isinf(grid), numpy.nan, grid))

    figure, axes = pyplot.subplots(figsize=(12, 8.5))
    image = axes.imshow(grid, origin="lower", cmap="inferno", interpolation="nearest",
                        extent=(x_edges[0], x_edges[-1] + bin_um, y_edges[0], y_edges[-1] + bin_um),
                        vmin=0.0 if scale_mv else None, vmax=scale_mv)
    figure.colorbar(image, ax=axes, shrink=0.8, label=f"{net} drop (mV)")
    axes.plot([x for x, _ in feeds], [y for _, y in feeds], linestyle="none", marker="^", markersize=11,
              markerfacecolor="cyan", markeredgecolor="black", label="feed points")
    worst_x, worst_y, worst_drop = worst
    label = f"worst {worst_drop * 1000:.2f} mV ({100 * worst_drop / supply:.2f}% of {supply:g} V)"
    axes.plot([worst_x], [worst_y], linestyle="none", marker="X", markersize=13, markerfacecolor="lime",
              markeredgecolor="black", label=label)
    # the label goes to the left of a worst point near the east edge, to stay inside the frame
    offset = (-90, 14) if worst_x > x_edges[0] + 0.8 * (x_edges[-1] - x_edges[0]) else (14, 14)
    axes.annotate(f"{worst_drop * 1000:.2f} mV", (worst_x, worst_y), xytext=offset, textcoords="offset points",
                  fontsize=11, fontweight="bold", bbox={"boxstyle": "round", "facecolor": "white", "alpha": 0.85})
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(title)
    feed_x = [x for x, _ in feeds]
    feed_y = [y for _, y in feeds]
    axes.set_xlim(min(x_edges[0], *feed_x) - 20, max(x_edges[-1] + bin_um, *feed_x) + 20)
    axes.set_ylim(min(y_edges[0], *feed_y) - 20, max(y_edges[-1] + bin_um, *feed_y) + 20)
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.08), ncol=2, frameon=False)
    figure.tight_layout()
    figure.savefig(picture, dpi=110)
    pyplot.close(figure)


parser = argparse.ArgumentParser(description="maps of the static IR drop of each rail")
parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv of each rail")
parser.add_argument("--config", default="signoff/crumhorn_tmu.toml", help="sign-off configuration with the feed points")
parser.add_argument("--rail", action="append", metavar="NET=VOLTS",
                    help="rail and its nominal voltage; default VDD=1.2 and VSS=0")
parser.add_argument("--supply", type=float, default=1.2, help="volts that a drop is a share of")
parser.add_argument("--bin", type=float, default=10.0, help="bin of the map in um")
parser.add_argument("--label", default="", help="added to the titles")
parser.add_argument("--scale-mv", type=float, help="top of the colour scale, so that maps of two runs compare")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

rails = []
for item in arguments.rail or ["VDD=1.2", "VSS=0"]:
    net, _, volts = item.partition("=")
    try:
        rails.append((net, float(volts)))
    except ValueError:
        cannot_run(f"--rail {item}: expected NET=VOLTS")

folder = Path(arguments.ir)
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

results = []
pin_owners = {}
for net, nominal in rails:
    points, instances = read_voltages(folder / f"{net}.voltage.csv")
    pin_owners[net] = instances
    drop = numpy.abs(nominal - points[:, 2])
    index = int(numpy.argmax(drop))
    worst = (points[index, 0], points[index, 1], drop[index])
    results.append((net, nominal, points, drop, worst, feed_points(Path(arguments.config), net)))

# every cell has a pin on each rail, so a rail that lists fewer cells was cut short
nets = list(pin_owners)
for net in nets[1:]:
    missing = pin_owners[nets[0]] ^ pin_owners[net]
    if missing:
        cannot_run(f"{len(missing)} instances have a pin on only one of {nets[0]} and {net}, "
                   f"for example {sorted(missing)[0]}")

heading = f"IR maps of {folder}" + (f", {arguments.label}" if arguments.label else "")
lines = [heading, ""]
lines.append("rail\tnominal_v\tpins\tworst_mv\tworst_pct\tmean_mv\tworst_x_um\tworst_y_um\tpicture")
for net, nominal, points, drop, worst, feeds in results:
    picture = out / f"{net}.png"
    title = f"{net} static IR drop" + (f", {arguments.label}" if arguments.label else "")
    if arguments.scale_mv and worst[2] * 1000 > arguments.scale_mv:
        cannot_run(f"{net}: the worst drop {worst[2] * 1000:.2f} mV lies above the colour scale of {arguments.scale_mv} mV")
    draw(net, points, drop, feeds, worst, arguments.supply, arguments.bin, title, picture, arguments.scale_mv)
    lines.append(f"{net}\t{nominal:g}\t{len(points)}\t{worst[2] * 1000:.2f}\t{100 * worst[2] / arguments.supply:.3f}\t"
                 f"{drop.mean() * 1000:.2f}\t{worst[0]:.1f}\t{worst[1]:.1f}\t{picture}")
lines.append("")
for net, _, _, _, _, feeds in results:
    lines.append(f"{net} feed points (um): " + ", ".join(f"({x:g}, {y:g})" for x, y in feeds))
text = "\n".join(lines) + "\n"
(out / "summary.txt").write_text(text)
print(text, end="")
