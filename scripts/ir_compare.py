#!/usr/bin/env python3
import argparse
import csv
import hashlib
import re
import sys
from pathlib import Path

import numpy

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
KINDS = ["logic", "register", "clock", "tie", "spare", "decap", "sram"]
ORIENT_TURNED = {"E", "W", "FE", "FW"}
REGISTER = re.compile(r"^sg13g2_(s?dfr\w*|dlh\w*|dll\w*)$")


def fail(message):
    print(f"ir_compare: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        name = macro_class = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[0] == "MACRO":
                name, macro_class = fields[1], None
            elif name and fields[:1] == ["CLASS"]:
                macro_class = " ".join(fields[1:]).rstrip(" ;")
            elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                macros[name] = (macro_class or "", float(fields[1]), float(fields[3].rstrip(";")))
            elif name and fields == ["END", name]:
                name = None
    if not macros:
        fail(f"the LEF files {paths} give no macro sizes")
    return macros


SHAPE = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")
VIA = re.compile(r"(?:ROUTED|NEW) (\w+) 0 \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) (\w+)\s*;?\s*$")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


# components, and the supply net's rails, via stacks and TopMetal1 stripes
def read_def(path, net):
    path = Path(path)
    if not path.is_file():
        fail(f"no DEF {path}")
    units = None
    components = {}
    expected = None
    section = None
    statement = ""
    current_net = None
    digest = hashlib.sha256()
    rails, vias, stripes = [], [], []
    with path.open() as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif re.match(r"COMPONENTS \d+ ;", text):
                    section, expected = "components", int(text.split()[1])
                elif re.match(r"SPECIALNETS \d+ ;", text):
                    section = "special"
            elif section == "components":
                if text == "END COMPONENTS":
                    section = None
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                found = COMPONENT.match(statement.strip().rstrip(";"))
                statement_text, statement = statement, ""
                if not found:
                    fail(f"{path}:{number}: cannot read the component {statement_text.strip()[:120]}")
                name, master, rest = found.groups()
                place = PLACE.search(rest)
                if not place:
                    fail(f"{path}:{number}: {name} is not placed")
                components[plain(name)] = (master, int(place.group(1)), int(place.group(2)), place.group(3))
            elif section == "special":
                if text == "END SPECIALNETS":
                    section = None
                    continue
                opened = re.match(r"-\s+(\S+)", text)
                if opened:
                    current_net = opened.group(1)
                if current_net != net:
                    continue
                digest.update(text.encode() + b"\n")
                shape = SHAPE.search(text)
                via = VIA.search(text)
                if shape:
                    layer, width, kind, x0, y0, x1, y1 = shape.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    if layer == "Metal1" and kind == "FOLLOWPIN":
                        rails.append((int(y0), min(int(x0), int(x1)), max(int(x0), int(x1))))
                    elif layer == "TopMetal1" and kind == "STRIPE" and x0 == x1:
                        stripes.append((int(x0), int(width)))
                elif via and via.group(1) == "Metal1":
                    vias.append((int(via.group(2)), int(via.group(3))))
    if units is None or expected is None:
        fail(f"{path} lacks UNITS or a COMPONENTS section")
    if len(components) != expected:
        fail(f"{path} announces {expected} components and holds {len(components)}")
    if not rails or not stripes:
        fail(f"{path} gives {net} no Metal1 rails or no TopMetal1 stripes")
    scale = 1.0 / units
    components = {name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in components.items()}
    grid = {"digest": digest.hexdigest()[:12],
            "rails": sorted((y * scale, x0 * scale, x1 * scale) for y, x0, x1 in rails),
            "vias": sorted((x * scale, y * scale) for x, y in vias),
            "stripes": sorted({(x * scale, width * scale) for x, width in stripes})}
    return components, grid


def read_power(path):
    if not path.is_file():
        fail(f"no power file {path}")
    power = {}
    with path.open() as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path} has the columns {header}, not {POWER_COLUMNS}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_COLUMNS) or not line.endswith("\n"):
                    raise ValueError
                watts = float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: cannot read the line {line.strip()[:120]}")
            name = plain(fields[0])
            if name in power:
                fail(f"{path}:{number}: {name} appears twice")
            power[name] = watts
    if not power:
        fail(f"{path} holds no instance")
    return power


def read_voltages(path, net):
    if not path.is_file():
        fail(f"no voltage file {path}")
    raw = path.read_bytes()
    if not raw.endswith(b"\n"):
        fail(f"{path} does not end with a complete row")
    rows = csv.reader(raw.decode().splitlines())
    if next(rows, None) != VOLTAGE_HEADER:
        fail(f"{path} does not start with the header {','.join(VOLTAGE_HEADER)}")
    names, points = [], []
    for number, row in enumerate(rows, 2):
        try:
            if len(row) != len(VOLTAGE_HEADER):
                raise ValueError
            points.append((float(row[3]), float(row[4]), float(row[5])))
        except ValueError:
            fail(f"{path}:{number}: unreadable row: {','.join(row)[:120]}")
        names.append(plain(row[0]))
    if not points:
        fail(f"{path} holds no pins of {net}")
    return names, numpy.array(points)


def kind_of(name, master, macro_class):
    if macro_class.startswith("BLOCK"):
        return "sram"
    if master.startswith("sg13g2_decap"):
        return "decap"
    if macro_class == "CORE SPACER" or master.startswith("sg13g2_fill"):
        return None
    if name.startswith("spare_"):
        return "spare"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if name.startswith(("clkbuf_", "clk_")) or master.startswith("sg13g2_slgcp"):
        return "clock"
    if REGISTER.match(master):
        return "register"
    return "logic"


def load_release(label, signoff, layout_def, macros, net, nominal):
    components, grid = read_def(layout_def, net)
    power = read_power(signoff / "power" / "instances.tsv")
    pin_names, pins = read_voltages(signoff / "ir" / f"{net}.voltage.csv", net)

    # every placed instance must have its power and its pin, and nothing else may
    names = set(components)
    for what, listed in (("power rows", set(power)), ("pins on the IR map", set(pin_names))):
        missing, extra = names - listed, listed - names
        if missing or extra:
            fail(f"{label}: {len(missing)} instances of {layout_def} lack {what} (such as {sorted(missing)[:2]}), "
                 f"{len(extra)} {what} name no instance (such as {sorted(extra)[:2]})")
    unknown = sorted({master for master, *_ in components.values()} - set(macros))
    if unknown:
        fail(f"{label}: masters not in the LEF files: {unknown[:5]}")

    cells = []
    for name, (master, x, y, orient) in components.items():
        macro_class, width, height = macros[master]
        kind = kind_of(name, master, macro_class)
        if kind is None:
            continue
        if orient in ORIENT_TURNED:
            width, height = height, width
        cells.append((name, kind, x, y, x + width, y + height, power[name] / nominal))
    drop = numpy.abs(nominal - pins[:, 2])
    pin_drop = dict(zip(pin_names, drop))
    return {"label": label, "cells": cells, "grid": grid, "pins": pins[:, :2], "drop": drop, "pin_drop": pin_drop}


def inside(cell, x0, y0, x1, y1):
    centre_x, centre_y = (cell[2] + cell[4]) / 2, (cell[3] + cell[5]) / 2
    return x0 <= centre_x < x1 and y0 <= centre_y < y1


def area_sums(release, x0, y0, x1, y1):
    counts = dict.fromkeys(KINDS, 0)
    amps = dict.fromkeys(KINDS, 0.0)
    for cell in release["cells"]:
        if inside(cell, x0, y0, x1, y1):
            counts[cell[1]] += 1
            amps[cell[1]] += cell[6]
    return counts, amps


def worst_in(release, x0, y0, x1, y1):
    pins = release["pins"]
    chosen = (pins[:, 0] >= x0) & (pins[:, 0] < x1) & (pins[:, 1] >= y0) & (pins[:, 1] < y1)
    return release["drop"][chosen].max() * 1000 if chosen.any() else None


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).rjust(width) for cell, width in zip(header, widths))]
    lines += ["  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return lines


def millivolts(value):
    return "-" if value is None else f"{value:.2f}"


# the rail through (x, y): its followpin piece, the nearest via stacks on either side, the cells
# whose supply pin lies on it, and how its drop rises from the feeding via to the far end
def rail_profile(release, rail_y, x):
    grid = release["grid"]
    pieces = [(y, x0, x1) for y, x0, x1 in grid["rails"] if abs(y - rail_y) < 0.01 and x0 <= x <= x1]
    if not pieces:
        return None
    _, start, end = pieces[0]
    feeds = sorted(via_x for via_x, via_y in grid["vias"] if abs(via_y - rail_y) < 0.01 and start <= via_x <= end)
    west = max((via_x for via_x in feeds if via_x <= x), default=start)
    east = min((via_x for via_x in feeds if via_x > x), default=end)
    on_rail = [cell for cell in release["cells"] if cell[1] != "sram" and (abs(cell[3] - rail_y) < 0.01 or abs(cell[5] - rail_y) < 0.01)
               and cell[4] > west and cell[2] < east]
    fed_east = east < end or any(abs(via_x - end) < 0.01 for via_x in feeds)
    amps = sum(cell[6] for cell in on_rail)
    moment = sum(cell[6] * ((cell[2] + cell[4]) / 2 - west) for cell in on_rail) if not fed_east else None

    # drop along the rail at the cells' supply pins, and the share of its rise that lies over decap
    points = sorted(((cell[2] + cell[4]) / 2, release["pin_drop"][cell[0]] * 1000) for cell in on_rail)
    decap = [(cell[2], cell[4]) for cell in on_rail if cell[1] == "decap"]
    rise = over_decap = 0.0
    for (left_x, left_mv), (right_x, right_mv) in zip(points, points[1:]):
        step = abs(right_mv - left_mv)
        covered = sum(max(0.0, min(right_x, x1) - max(left_x, x0)) for x0, x1 in decap)
        rise += step
        if right_x > left_x and covered >= 0.5 * (right_x - left_x):
            over_decap += step
    counts = {kind: sum(1 for cell in on_rail if cell[1] == kind) for kind in KINDS}
    return {"west": west, "east": east, "fed_east": fed_east, "cells": len(on_rail), "counts": counts, "amps": amps,
            "moment": moment, "first": points[0][1] if points else None, "last": points[-1][1] if points else None,
            "worst": max((mv for _, mv in points), default=None), "rise": rise, "over_decap": over_decap,
            "decap_um": sum(x1 - x0 for x0, x1 in decap)}


parser = argparse.ArgumentParser(description="the IR drop and the current around one point of two releases")
parser.add_argument("--old", nargs=3, required=True, metavar=("LABEL", "SIGNOFF", "DEF"),
                    help="earlier release: its label, sign-off folder (power/ and ir/) and routed DEF")
parser.add_argument("--new", nargs=3, required=True, metavar=("LABEL", "SIGNOFF", "DEF"))
parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
parser.add_argument("--net", default="VDD")
parser.add_argument("--nominal", type=float, default=1.2, help="volts of the rail")
parser.add_argument("--point", help="X,Y in um; default the worst pin of the newer release")
parser.add_argument("--out", required=True, help="text file for the tables")
arguments = parser.parse_args()

macros = read_lef(arguments.lef)
releases = [load_release(label, Path(signoff), Path(layout), macros, arguments.net, arguments.nominal)
            for label, signoff, layout in (arguments.old, arguments.new)]
old, new = releases
labels = [release["label"] for release in releases]

if arguments.point:
    try:
        point_x, point_y = (float(value) for value in arguments.point.split(","))
    except ValueError:
        fail(f"--point {arguments.point}: expected X,Y")
else:
    index = int(numpy.argmax(new["drop"]))
    point_x, point_y = new["pins"][index]

lines = [f"{arguments.net} drop around ({point_x:.2f}, {point_y:.2f}) um, {labels[0]} against {labels[1]}", ""]

# worst points and totals
rows = []
for release in releases:
    index = int(numpy.argmax(release["drop"]))
    total = sum(cell[6] for cell in release["cells"])
    rows.append([release["label"], f"{release['drop'][index] * 1000:.2f}", f"{release['pins'][index][0]:.1f}",
                 f"{release['pins'][index][1]:.1f}", f"{release['drop'].mean() * 1000:.2f}", f"{total * 1000:.1f}",
                 release["grid"]["digest"]])
lines += table(["release", "worst_mv", "worst_x_um", "worst_y_um", "mean_mv", "total_ma", "grid_sha256"], rows)
same_grid = old["grid"]["digest"] == new["grid"]["digest"]
lines.append(f"{arguments.net} grid (special wires and vias): {'the same' if same_grid else 'DIFFERENT'} in both layouts")

# supply around the point
trunk_width = max(width for _, width in new["grid"]["stripes"])
trunks = [x for x, width in new["grid"]["stripes"] if width == trunk_width]
west_trunk = max((x for x in trunks if x <= point_x), default=None)
east_trunk = min((x for x in trunks if x > point_x), default=None)
stripe_west = max(x for x, _ in new["grid"]["stripes"] if x <= point_x)
stripe_east = min(x for x, _ in new["grid"]["stripes"] if x > point_x)
lines.append(f"{arguments.net} trunks ({trunk_width:g} um) nearest the point at x = {west_trunk} and {east_trunk} um, "
             f"TopMetal1 stripes at x = {stripe_west:.2f} and {stripe_east:.2f} um")
lines.append("")

# worst drop in 50 um squares around the point
lines.append("worst drop (mV) in 50 um squares, centre square on the point, north at the top")
offsets = [-100, -50, 0, 50, 100]
for release in releases:
    lines.append(release["label"])
    rows = []
    for dy in reversed(offsets):
        row = [f"y{dy:+d}"]
        for dx in offsets:
            x0, y0 = point_x + dx - 25, point_y + dy - 25
            row.append(millivolts(worst_in(release, x0, y0, x0 + 50, y0 + 50)))
        rows.append(row)
    lines += table([""] + [f"x{dx:+d}" for dx in offsets], rows)
lines.append("")

# current by kind in squares on the point and in the wider areas that share its supply
areas = [("square 100 um", point_x - 50, point_y - 50, point_x + 50, point_y + 50),
         ("square 200 um", point_x - 100, point_y - 100, point_x + 100, point_y + 100),
         (f"stripes {stripe_west:.0f}-{stripe_east:.0f}, y +-200 um", stripe_west, point_y - 200, stripe_east, point_y + 200),
         (f"stripes {stripe_west:.0f}-{stripe_east:.0f}, full height", stripe_west, -1e9, stripe_east, 1e9)]
if west_trunk is not None and east_trunk is not None:
    areas.append((f"trunks {west_trunk:.0f}-{east_trunk:.0f}, full height", west_trunk, -1e9, east_trunk, 1e9))
lines.append("current (mA) and cells by kind; a cell belongs to the area of its centre")
rows = []
for name, x0, y0, x1, y1 in areas:
    sums = [area_sums(release, x0, y0, x1, y1) for release in releases]
    for kind in KINDS + ["all"]:
        if kind == "all":
            counts = [sum(counted.values()) for counted, _ in sums]
            amps = [sum(summed.values()) for _, summed in sums]
        else:
            counts = [counted[kind] for counted, _ in sums]
            amps = [summed[kind] for _, summed in sums]
        if not any(counts):
            continue
        rows.append([name, kind, counts[0], counts[1], f"{amps[0] * 1000:.3f}", f"{amps[1] * 1000:.3f}",
                     f"{(amps[1] - amps[0]) * 1000:+.3f}"])
lines += table(["area", "kind", f"cells {labels[0]}", f"cells {labels[1]}", f"mA {labels[0]}", f"mA {labels[1]}", "change_ma"],
               rows)
lines.append("")

# the rails through the point and their neighbours, two rows apart
index = int(numpy.argmin(numpy.hypot(new["pins"][:, 0] - point_x, new["pins"][:, 1] - point_y)))
rail_y = min((y for y, _, _ in new["grid"]["rails"]), key=lambda y: abs(y - new["pins"][index][1]))
rail_pitch = min(abs(y - rail_y) for y, _, _ in new["grid"]["rails"] if abs(y - rail_y) > 0.01)
lines.append(f"{arguments.net} rails through the point and beside it ({rail_pitch:.2f} um apart): cells with their "
             f"supply pin on the rail between the via stacks around x = {point_x:.0f} um; "
             "a rail fed at one end only gives its current moment about the via (uA mm)")
lines.append("rise_mv adds the steps of the drop between neighbouring pins on the rail, and rise_over_decap_mv "
             "the steps across gaps that decap covers for at least half their length")
rows = []
for step in (2, 1, 0, -1, -2):
    y = rail_y + step * rail_pitch
    for release in releases:
        profile = rail_profile(release, y, point_x)
        if profile is None:
            continue
        moment = "-" if profile["moment"] is None else f"{profile['moment'] * 1e3:.2f}"
        rows.append([f"{y:.2f}", release["label"], f"{profile['west']:.1f}-{profile['east']:.1f}",
                     "both" if profile["fed_east"] else "west", profile["cells"], profile["counts"]["decap"],
                     f"{profile['decap_um']:.0f}", f"{profile['amps'] * 1e6:.1f}", moment, millivolts(profile["first"]),
                     millivolts(profile["worst"]), f"{profile['rise']:.2f}", f"{profile['over_decap']:.2f}"])
lines += table(["rail_y_um", "release", "span_um", "fed", "cells", "decap", "decap_um", "current_ua", "moment",
                "first_mv", "worst_mv", "rise_mv", "rise_over_decap_mv"], rows)

text = "\n".join(lines) + "\n"
out = Path(arguments.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(text)
print(text, end="")
print(f"ir_compare: done, {len(areas)} areas and the rails around ({point_x:.1f}, {point_y:.1f}) um in {out}")
