#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import time

import klayout.db as kdb

MAX_THREADS = 4
TILE_UM = 200.0

# name, GDS layer, filler, slit and mask datatypes, whether the block must draw it,
# global rules (name, key) for min and max, windowed rules (window key, min name, min key, max name, max key),
# and the filler's keep-out from the layer (key) with its minimum filler width in um (rule, value)
DRAWING, FILLER, SLIT = 0, 22, 24
MFIL_A1 = ("MFil.a1", 1.00)   # layout rules, section 5.18; the values file's MFil_a1 is not this rule
LAYERS = [
    dict(name="Activ", gds=1, mask=20, slit=False, required=True,
         low=("AFil.g", "AFil_g"), high=("AFil.g1", "AFil_g1"),
         window=("AFil_g_w", "AFil.g2", "AFil_g2", "AFil.g3", "AFil_g3"), room=None),
    dict(name="GatPoly", gds=5, mask=None, slit=False, required=True,
         low=("GFil.g", "GFil_g"), high=None, window=None, room=None),
    *[dict(name=f"Metal{n}", gds=gds, mask=None, slit=True, required=True,
           low=(f"M{n}.j", "M1_j" if n == 1 else "Mn_j"), high=(f"M{n}.k", "M1_k" if n == 1 else "Mn_k"),
           window=("MFil_h_w", f"M{n}Fil.h", "MFil_h", f"M{n}Fil.k", "MFil_k"),
           room=(f"M{n}Fil.c", "MFil_c", MFIL_A1))
      for n, gds in ((1, 8), (2, 10), (3, 30), (4, 50), (5, 67))],
    dict(name="TopMetal1", gds=126, mask=None, slit=True, required=True,
         low=("TM1.c", "TM1_c"), high=("TM1.d", "TM1_d"), window=None,
         room=("TM1Fil.c", "TM1Fil_c", ("TM1Fil.a", "TM1Fil_a"))),
    dict(name="TopMetal2", gds=134, mask=None, slit=True, required=False,
         low=("TM2.c", "TM2_c"), high=("TM2.d", "TM2_d"), window=None, room=None),
]
BOUNDARY = ((189, 0), (189, 4))  # prBoundary drawing and boundary


def fail(message):
    sys.exit(f"metal_density: FAIL {message}")


parser = argparse.ArgumentParser(description="layer densities of a block's GDS against the kit's density rules")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--rules", default=None,
                    help="the kit's rule values (default: sg13g2_tech_default.json of the density deck under $PDK_ROOT)")
parser.add_argument("--macro-cells", default=None, help="regular expression of the macros' cell names")
parser.add_argument("--macros", type=int, default=None, help="number of macro instances expected")
parser.add_argument("--threads", type=int, default=MAX_THREADS)
parser.add_argument("--label", default="", help="name of the run, written into the table's title")
parser.add_argument("--out", required=True, help="folder for density.tsv and density.rst")
args = parser.parse_args()
threads = max(1, min(args.threads, MAX_THREADS))
started = time.time()

# rule values, read as the deck reads them: the defaults, overridden by the technology file when present
deck_dir = None
if args.rules is None:
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set and no --rules file was given")
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    args.rules = os.path.join(deck_dir, "sg13g2_tech_default.json")
if not os.path.isfile(args.rules):
    fail(f"rule values {args.rules}: no such file")
try:
    with open(args.rules) as values:
        rules = json.load(values)["drc_rules"]
    override = os.path.join(os.path.dirname(args.rules), "../../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
    if deck_dir and os.path.isfile(override):
        with open(override) as values:
            rules.update(json.load(values).get("drc_rules", {}))
except (OSError, ValueError, KeyError) as error:
    fail(f"rule values {args.rules} unreadable: {error}")


def rule(key):
    value = rules.get(key)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"rule value {key} missing from {args.rules}")
    return float(value)


# layout, top cell and outline
if not os.path.isfile(args.gds):
    fail(f"GDS {args.gds}: no such file")
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"GDS {args.gds} unreadable: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"top cell {args.top} not in {args.gds} (top cells: {', '.join(c.name for c in layout.top_cells()) or 'none'})")
if not top.is_top():
    fail(f"cell {args.top} of {args.gds} is not a top cell")
dbu = layout.dbu

outline_region = kdb.Region()
for number, datatype in BOUNDARY:
    index = layout.find_layer(number, datatype)
    if index is not None:
        outline_region.insert(top.shapes(index))
if outline_region.is_empty():
    fail(f"top cell {args.top} has no prBoundary shape (189/0 or 189/4), so the block's outline is unknown")
outline = outline_region.bbox()
if outline_region.merged().area() != outline.area() or outline.area() <= 0:
    fail(f"the prBoundary of {args.top} is not one rectangle")
outline_area = outline.area()
width_um, height_um = outline.width() * dbu, outline.height() * dbu

# ghost cells would leave their area out of every figure
ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if ghosts:
    fail(f"{len(ghosts)} cells have no layout in the GDS, first {ghosts[0]}")

# macros: their footprints, and their layouts present
macro_region = kdb.Region()
macro_names = set()
placed_macros = 0
if args.macro_cells:
    pattern = re.compile(args.macro_cells)
    metal1 = layout.find_layer(8, DRAWING)
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not pattern.fullmatch(cell.name):
            continue
        if metal1 is None or cell.begin_shapes_rec(metal1).at_end():
            fail(f"macro {cell.name} has no Metal1 in the GDS: its layout is not merged in, so it cannot be measured")
        footprint = kdb.Region()
        for number, datatype in BOUNDARY:
            index = layout.find_layer(number, datatype)
            if index is not None:
                footprint.insert(cell.shapes(index))
        box = footprint.bbox() if not footprint.is_empty() else cell.bbox()
        for trans in instance.cell_inst.each_cplx_trans():
            macro_region.insert(box.transformed(trans))
            placed_macros += 1
        macro_names.add(cell.name)
    macro_region.merge()
    macro_region &= kdb.Region(outline)
if args.macros is not None and placed_macros != args.macros:
    fail(f"{placed_macros} macro instances matching {args.macro_cells!r} in {args.top}, expected {args.macros}")
macro_area = macro_region.area()
open_area = outline_area - macro_area


def shapes_of(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None or top.begin_shapes_rec(index).at_end():
        return None
    return top.begin_shapes_rec(index)


# every layer present before anything is measured
inputs = {}
for spec in LAYERS:
    name, number = spec["name"], spec["gds"]
    drawn = shapes_of(number, DRAWING)
    if drawn is None and spec["required"]:
        fail(f"{name} ({number}/{DRAWING}): no shape in {args.top}; the layer is missing from the GDS")
    inputs[name] = dict(d=drawn, f=shapes_of(number, FILLER),
                        s=shapes_of(number, SLIT) if spec["slit"] else None,
                        k=shapes_of(number, spec["mask"]) if spec["mask"] is not None else None)


def window_grid(size, step):
    """Windows as the kit's deck places them: from the lower left at the step, plus a last column
    and row flush with the right and top edges where the stepping falls short of them."""
    def starts(length):
        if length <= size:
            return [0]
        count = 1 + math.floor((length - size) / step + 1e-9)
        values = [i * step for i in range(count)]
        if length > size + (count - 1) * step + 1e-9:
            values.append(length - size)
        return values
    boxes = []
    for x in starts(outline.width()):
        for y in starts(outline.height()):
            box = kdb.Box(outline.left + x, outline.bottom + y, outline.left + x + size, outline.bottom + y + size)
            boxes.append(box & outline)
    return boxes


class Sum(kdb.TileOutputReceiver):
    def __init__(self):
        self.value = 0.0
        self.tiles = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.value += float(obj)
        self.tiles += 1


def measure(spec, source, windows, room):
    """Areas (dbu^2) of the layer over the outline, by tiles on up to four threads."""
    processor = kdb.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    tiles_x = math.ceil(outline.width() * dbu / TILE_UM)
    tiles_y = math.ceil(outline.height() * dbu / TILE_UM)
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_origin(outline.left * dbu, outline.bottom * dbu)
    processor.tiles(tiles_x, tiles_y)
    processor.var("ol", outline)
    processor.input("mac", macro_region)
    for key, shapes in source.items():
        if shapes is not None:
            processor.input(key, shapes)
    material = "d"
    if source["f"] is not None:
        material = f"({material} + f)"
    if source["k"] is not None:
        material = f"({material} + k)"
    if source["s"] is not None:
        material = f"({material} - s)"
    outputs = {"drawn": "d", "over_macros": f"({material} & mac)"}
    if material != "d":
        outputs["material"] = material
    if source["f"] is not None:
        outputs["filler"] = "f"
    script = []
    receivers = {}
    for key, expression in outputs.items():
        script.append(f"_output(o_{key}, to_f({expression}.area(_tile.bbox & ol)))")
    for i, box in enumerate(windows):
        processor.var(f"w{i}", box)
        outputs[f"w{i}"] = None
        script.append(f"_output(o_w{i}, _tile.bbox.overlaps(w{i}) ? to_f({material}.area(_tile.bbox & w{i})) : 0.0)")
    if room is not None:
        keep_out, half_width = room
        border = 2 * (keep_out + 2 * half_width)
        processor.tile_border(border * dbu, border * dbu)
        processor.var("c", keep_out)
        processor.var("h", half_width)
        processor.var("b", border)
        outputs["room"] = None
        script.insert(0, f"var free = Region.new(_tile.bbox.enlarged(b, b) & ol) - mac - {material}.sized(c)")
        script.append("_output(o_room, to_f(free.sized(-h).sized(h).area(_tile.bbox & ol)))")
    for key in outputs:
        receivers[key] = Sum()
        processor.output(f"o_{key}", receivers[key])
    processor.queue("; ".join(script) + ";")
    try:
        processor.execute(f"density of {spec['name']}")
    except RuntimeError as error:
        fail(f"{spec['name']}: the tiled measurement stopped: {error}")
    result = {}
    if "material" not in receivers:
        receivers["material"] = receivers["drawn"]
    for key, receiver in receivers.items():
        if receiver.tiles != tiles_x * tiles_y or not math.isfinite(receiver.value) or receiver.value < 0:
            fail(f"{spec['name']}: figure {key} not computed ({receiver.tiles} of {tiles_x * tiles_y} tiles)")
        result[key] = receiver.value
    return result


def ratio(area, total, what):
    if total <= 0:
        fail(f"{what}: reference area is zero")
    value = area / total
    if not 0.0 <= value <= 1.0 + 1e-9:
        fail(f"{what}: density {value:.4f} outside 0 to 1")
    return value


def percent(value):
    return f"{100 * value:.2f}"


rows = []
for spec in LAYERS:
    name, number = spec["name"], spec["gds"]
    source = inputs[name]
    row = dict(layer=name, gds=f"{number}/{DRAWING}", fill_gds=f"{number}/{FILLER}")
    low = (spec["low"][0], rule(spec["low"][1])) if spec["low"] else None
    high = (spec["high"][0], rule(spec["high"][1])) if spec["high"] else None
    windows, size_um, step_um = [], None, None
    if spec["window"]:
        window_key, min_name, min_key, max_name, max_key = spec["window"]
        size_um = rule(window_key)
        step_um = 0.5 * size_um  # the deck's step: half the window
        windows = window_grid(round(size_um / dbu), round(step_um / dbu))
        win_low, win_high = (min_name, rule(min_key)), (max_name, rule(max_key))
    room = None
    if spec["room"]:
        room_name, keep_key, (width_name, width) = spec["room"]
        width = rule(width) if isinstance(width, str) else width
        keep_um = rule(keep_key)
        room = (round(keep_um / dbu), round(width / 2 / dbu))
        row["room_rule"] = f"{room_name} {keep_um:g} um, {width_name} {width:g} um"
    if source["d"] is None:
        # a layer that the block may leave empty, such as the chip's TopMetal2: measured as empty
        for key in ("f", "s", "k"):
            if source[key] is not None:
                fail(f"{name}: filler, slit or mask shapes without drawing")
        row.update(shapes=0, status="empty", drawn=0.0, filler=0.0, material=0.0)
    else:
        started_layer = time.time()
        areas = measure(spec, source, windows, room)
        row["shapes"] = kdb.Region(shapes_of(number, DRAWING)).count()
        row["drawn"] = ratio(areas["drawn"], outline_area, f"{name} drawing")
        row["filler"] = ratio(areas.get("filler", 0.0), outline_area, f"{name} filler")
        row["material"] = ratio(areas["material"], outline_area, name)
        if macro_area > 0:
            row["over_macros"] = ratio(areas["over_macros"], macro_area, f"{name} over the macros")
        row["outside_macros"] = ratio(areas["material"] - areas["over_macros"], open_area, f"{name} outside the macros")
        if room is not None:
            row["room"] = ratio(areas["room"], open_area, f"{name} room for filler")
        if windows:
            values = [ratio(areas[f"w{i}"], box.area(), f"{name} window {i}") for i, box in enumerate(windows)]
            row.update(windows=len(windows), window_um=size_um, step_um=step_um,
                       window_min=min(values), window_max=max(values),
                       lowest=windows[values.index(min(values))],
                       win_low=win_low, win_high=win_high,
                       under=sum(v < win_low[1] for v in values), over=sum(v > win_high[1] for v in values))
        row["seconds"] = time.time() - started_layer
        row["status"] = "measured"
    row["low"], row["high"] = low, high
    verdict = []
    if low and row["material"] < low[1]:
        verdict.append(f"under {low[0]}")
    if high and row["material"] > high[1]:
        verdict.append(f"over {high[0]}")
    row["global"] = "no shape" if row["status"] == "empty" else ", ".join(verdict) or "within"
    rows.append(row)
    print(f"{name}: {row['status']}, {percent(row['material'])}%"
          + (f", windows {percent(row['window_min'])}% to {percent(row['window_max'])}%" if "windows" in row else "")
          + (f" ({row['seconds']:.1f} s)" if "seconds" in row else ""), flush=True)

# outputs
os.makedirs(args.out, exist_ok=True)
dash = "-"
columns = ["layer", "gds", "shapes", "drawn_pct", "filler_pct", "density_pct", "outside_macros_pct", "over_macros_pct",
           "room_pct", "room_rule", "global_min", "global_max", "global", "window_um", "step_um", "windows",
           "window_min_pct", "lowest_window_um", "window_max_pct", "window_limits", "windows_under", "windows_over", "status"]


def box_text(box):
    return f"({box.left * dbu:g},{box.bottom * dbu:g})-({box.right * dbu:g},{box.top * dbu:g})"


def limit_text(limit):
    return f"{limit[0]} {100 * limit[1]:g}%" if limit else dash


with open(os.path.join(args.out, "density.tsv"), "w") as tsv:
    tsv.write("\t".join(columns) + "\n")
    for row in rows:
        has_windows = "windows" in row
        values = [row["layer"], row["gds"], str(row["shapes"]), percent(row["drawn"]), percent(row["filler"]),
                  percent(row["material"]),
                  percent(row["outside_macros"]) if "outside_macros" in row else dash,
                  percent(row["over_macros"]) if "over_macros" in row else dash,
                  percent(row["room"]) if "room" in row else dash, row.get("room_rule", dash),
                  limit_text(row["low"]), limit_text(row["high"]), row["global"],
                  f"{row['window_um']:g}" if has_windows else dash, f"{row['step_um']:g}" if has_windows else dash,
                  str(row["windows"]) if has_windows else dash,
                  percent(row["window_min"]) if has_windows else dash,
                  box_text(row["lowest"]) if has_windows else dash,
                  percent(row["window_max"]) if has_windows else dash,
                  f"{limit_text(row['win_low'])} to {limit_text(row['win_high'])}" if has_windows else dash,
                  str(row["under"]) if has_windows else dash, str(row["over"]) if has_windows else dash,
                  row["status"]]
        tsv.write("\t".join(values) + "\n")

elapsed = time.time() - started
title = f"Layer density over the block's outline{', ' + args.label if args.label else ''}"
with open(os.path.join(args.out, "density.rst"), "w") as rst:
    rst.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
    header = ["layer", "density (%)", "outside the macros (%)", "room for filler (%)", "global limits (%)",
              "800 um windows, min to max (%)", "windows under / over"]
    rst.write("".join(f"   {'*' if i == 0 else ' '} - {h}\n" for i, h in enumerate(header)))
    for row in rows:
        limits = " to ".join(limit_text(limit) for limit in (row["low"], row["high"]) if limit)
        cells = [row["layer"] + (" (empty)" if row["status"] == "empty" else ""), percent(row["material"]),
                 percent(row["outside_macros"]) if "outside_macros" in row else dash,
                 percent(row["room"]) if "room" in row else dash, limits,
                 f"{percent(row['window_min'])} to {percent(row['window_max'])}" if "windows" in row else dash,
                 f"{row['under']} / {row['over']} of {row['windows']}" if "windows" in row else dash]
        rst.write("".join(f"   {'*' if i == 0 else ' '} - {c}\n" for i, c in enumerate(cells)))

print(f"outline {width_um:.2f} x {height_um:.2f} um from the prBoundary of {args.top}; "
      f"{placed_macros} macros ({', '.join(sorted(macro_names)) or 'none'}) "
      f"covering {100 * macro_area / outline_area:.2f}%, their layouts measured with the block")
print(f"windows per windowed layer: {sorted(set(row['windows'] for row in rows if 'windows' in row))}; "
      f"threads {threads}; {elapsed:.0f} s")
with open(os.path.join(args.out, "density.tsv")) as tsv:
    for line in tsv:
        print(line.rstrip("\n"))
