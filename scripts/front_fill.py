#!/usr/bin/env python3
import argparse
import json
import math
import multiprocessing
import os
import sys
import time

import klayout.db as kdb

MAX_THREADS = 4
TILE_UM = 100.0

# kit layers (GDS layer, datatype)
ACTIV, ACTIV_MASK, ACTIV_FILLER, ACTIV_NOFILL = (1, 0), (1, 20), (1, 22), (1, 23)
GATPOLY, GATPOLY_FILLER, GATPOLY_NOFILL = (5, 0), (5, 22), (5, 23)
CONT, NSD_BLOCK, PSD, TRANS, SALBLOCK = (6, 0), (7, 21), (14, 0), (26, 0), (28, 0)
NWELL, NBULAY, PWELL_BLOCK = (31, 0), (32, 0), (46, 21)
BOUNDARY = ((189, 0), (189, 4))
DEVICE_LAYERS = (ACTIV, ACTIV_MASK, GATPOLY, CONT, (7, 0), NSD_BLOCK, PSD, TRANS, SALBLOCK, NWELL, NBULAY,
                 PWELL_BLOCK, (46, 0), (44, 0))


def fail(message):
    print(f"front_fill: FAIL {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="Activ and GatPoly filler in the top cell of a streamed GDS")
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="top cell")
parser.add_argument("--out", required=True, help="filled GDS")
parser.add_argument("--threads", type=int, default=MAX_THREADS)
parser.add_argument("--rules", default=None,
                    help="the kit's rule values (default: sg13g2_tech_default.json of the DRC rule decks)")
parser.add_argument("--rules-override", default=None,
                    help="values over them (default: sg13g2_tech_mod.json of the PyCell library)")
args = parser.parse_args()
threads = max(1, min(args.threads, MAX_THREADS))
started = time.time()

# rule values
kit = os.environ.get("PDK_ROOT")
if (args.rules is None or args.rules_override is None) and not kit:
    fail("PDK_ROOT is not set and the rule files were not given")
if args.rules is None:
    args.rules = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
if args.rules_override is None:
    args.rules_override = os.path.join(kit, "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
rules = {}
for path in (args.rules, args.rules_override):
    if not os.path.isfile(path):
        fail(f"rule values {path}: no such file")
    try:
        with open(path) as values:
            rules.update(json.load(values)["drc_rules"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"rule values {path} unreadable: {error}")


def rule(key):
    value = rules.get(key)
    if isinstance(value, str):
        try:
            value = float(value)
        except ValueError:
            value = None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value) or value < 0:
        fail(f"rule value {key} missing or not a number in {args.rules} and {args.rules_override}")
    return float(value)


square_x, square_y = rule("AFil_size_x"), rule("AFil_size_y")
pitch_x, pitch_y = square_x + rule("AFil_space"), square_y + rule("AFil_space")
stagger = rule("AFil_offset")
bar_x, bar_y = rule("GFil_size_x"), rule("GFil_size_y")

# The values file's GFil_j (20.0) is not the filler end cap of the layout rules, so the drawn
# GatPoly end cap Gat_c is used, which has the same value as GFil.j in the extra rules.
end_cap = rule("Gat_c")
activ_keepout = [
    ("AFil.c1", [ACTIV, ACTIV_MASK], rule("AFil_c1")),
    ("AFil.c", [CONT, GATPOLY], rule("AFil_c")),
    ("AFil.d", [NWELL, NBULAY], rule("AFil_d")),
    ("AFil.e", [TRANS], rule("AFil_e")),
    ("AFil.i", [PWELL_BLOCK], rule("AFil_i")),
    ("AFil.b", [ACTIV_FILLER], rule("AFil_b")),
    ("Activ:nofill", [ACTIV_NOFILL], 0.0),
]
gatpoly_keepout = [
    ("GFil.d", [ACTIV, ACTIV_MASK, ACTIV_FILLER, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK], rule("GFil_d")),
    ("GFil.e", [NWELL, NBULAY], rule("GFil_e")),
    ("GFil.f", [TRANS], rule("GFil_f")),
    ("GFil.c", [GATPOLY_FILLER], rule("GFil_c")),
    ("GatPoly:nofill", [GATPOLY_NOFILL], 0.0),
]

# The outline margin is the largest clearance of the filler to a device layer, so that a neighbour
# drawing a device shape up to the shared edge stays clear of this block's filler.
margin = max(distance for _, _, distance in activ_keepout + gatpoly_keepout)

# pattern against the filler rules
# Each site carries an Activ square with a GatPoly bar across its centre, as in the kit's filler macro.
# A site where only one of the two fits gets that one alone.
checks = [
    ("AFil.a1", min(square_x, square_y) >= rule("AFil_a1")),
    ("AFil.a", min(square_x, square_y) <= rule("AFil_a")),
    ("AFil.b", min(pitch_x - square_x, pitch_y - square_y) >= rule("AFil_b")),
    ("GFil.b", min(bar_x, bar_y) >= rule("GFil_b")),
    ("GFil.a", min(bar_x, bar_y) <= rule("GFil_a")),
    ("GFil_space", math.isclose(pitch_y - bar_y, rule("GFil_space"))),
    ("GFil_offset", math.isclose(stagger, rule("GFil_offset"))),
    ("GFil_space_GFil", math.isclose(2 * pitch_x, rule("GFil_space_GFil"))),
    ("GFil.c", math.hypot(max(0.0, pitch_x - bar_x), stagger - bar_y) >= rule("GFil_c")),
    ("end cap", (bar_x - square_x) / 2 >= end_cap),
    ("Act.c", (square_y - bar_y) / 2 >= rule("Act_c")),
]
for name, passed in checks:
    if not passed:
        fail(f"the kit's filler values do not give a legal square and bar pattern ({name})")

# layout
if not os.path.isfile(args.gds):
    fail(f"{args.gds}: no such file")
layout = kdb.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"{args.gds} unreadable: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
dbu = layout.dbu


def units(microns):
    return int(round(microns / dbu))


layer_index = {}
for spec in DEVICE_LAYERS + (ACTIV_FILLER, ACTIV_NOFILL, GATPOLY_FILLER, GATPOLY_NOFILL) + BOUNDARY:
    index = layout.find_layer(*spec)
    if index is not None:
        layer_index[spec] = index

outline = kdb.Region()
for spec in BOUNDARY:
    if spec in layer_index:
        outline.insert(top.shapes(layer_index[spec]))
if outline.is_empty():
    fail(f"{args.top} has no prBoundary (189/0 or 189/4) of its own")
outline.merge()
inner = outline.sized(-units(margin))
print(f"front_fill: outline {outline.bbox().to_dtype(dbu)}, margin {margin} um, "
      f"{len(layer_index)} of the keep-out layers present", flush=True)

# cell outlines
# A cell with a prBoundary of its own keeps it, every other cell with a device layer keeps its bounding box.
# Via and metal fill cells hold no device layer and are passed over.
cell_outline = {}
for cell in layout.each_cell():
    bounds = kdb.Box()
    if BOUNDARY[0] in layer_index:
        bounds = cell.bbox(layer_index[BOUNDARY[0]])
    if bounds.empty() and any(not cell.bbox(layer_index[spec]).empty()
                              for spec in DEVICE_LAYERS if spec in layer_index):
        bounds = cell.bbox()
    if not bounds.empty():
        cell_outline[cell.cell_index()] = bounds
placed = sum(1 for inst in top.each_inst() if inst.cell_index in cell_outline)
if placed == 0:
    fail(f"{args.top} places no cell with a device layer")
print(f"front_fill: {placed} cell instances kept out", flush=True)

# sites
square = kdb.Box(0, 0, units(square_x), units(square_y))
bar = kdb.Box(0, 0, units(bar_x), units(bar_y))
bar = bar.moved(square.center() - bar.center())
row_step = kdb.Vector(units(pitch_x), units(stagger))
column_step = kdb.Vector(0, units(pitch_y))
origin = outline.bbox().p1
halo = units(margin + max(pitch_x, pitch_y, bar_x) + 1.0)


def shapes_near(specs, zone):
    region = kdb.Region()
    for spec in specs:
        if spec in layer_index:
            region.insert(kdb.Region(kdb.RecursiveShapeIterator(layout, top, layer_index[spec], zone, True)))
    return region


def outlines_near(box):
    region = kdb.Region()
    for inst in top.each_overlapping_inst(box):
        if inst.cell_index in cell_outline:
            region.insert(cell_outline[inst.cell_index].transformed(inst.cplx_trans))
    return region


def sites(allowed, shape, tile, scratch):
    # reference points where the whole shape fits, then a one-unit box per point on the lattice
    if allowed.is_empty():
        return set()
    points = allowed.sized(-(shape.width() // 2), -(shape.height() // 2), 2).moved(-shape.center()) & kdb.Region(tile)
    if points.is_empty():
        return set()
    holder = scratch.create_cell("sites")
    dot = scratch.create_cell("dot")
    holder.fill_region(points, dot.cell_index(), kdb.Box(0, 0, 1, 1), row_step, column_step, origin)
    # fill_region places arrays
    found = {(trans.disp.x, trans.disp.y) for inst in holder.each_inst() for trans in inst.cell_inst.each_trans()}
    holder.delete()
    dot.delete()
    return found


def keepout_region(keepout, zone):
    region = kdb.Region()
    for _, specs, distance in keepout:
        near = shapes_near(specs, zone)
        if not near.is_empty():
            region += near.sized(units(distance)) if distance > 0 else near
    return region


def violations(fill, keepout, blocked, zone, label):
    found = []
    if not (fill & blocked).is_empty():
        found.append(f"{label} over a cell outline")
    if not (fill - inner).is_empty():
        found.append(f"{label} outside the outline less {margin} um")
    for name, specs, distance in keepout:
        near = shapes_near(specs, zone)
        if near.is_empty():
            continue
        if not (fill & near).is_empty():
            found.append(f"{label} overlaps {name} layers")
        if distance > 0 and not near.separation_check(fill, units(distance), False, kdb.Metrics.Euclidian).is_empty():
            found.append(f"{label} closer than {distance} um ({name})")
    return found


def fill_tile(corners):
    tile = kdb.Box(*corners)
    search = tile.enlarged(halo, halo)
    area = inner & kdb.Region(search)
    blocked = outlines_near(search)
    free = area - blocked
    if free.is_empty():
        return corners, [], [], []
    # only shapes near the free area count, which skips the cores of macros and rows
    zone = free.sized(units(margin) + 10)
    scratch = kdb.Layout()
    scratch.dbu = dbu
    activ_free = free - keepout_region(activ_keepout, zone)
    gatpoly_free = free - keepout_region(gatpoly_keepout, zone)
    square_sites = sites(activ_free, square, tile, scratch)
    bar_sites = sites(gatpoly_free, bar, tile, scratch)
    squares = [square.moved(x, y) for x, y in sorted(square_sites)]
    bars = [bar.moved(x, y) for x, y in sorted(bar_sites)]

    # own check against the drawn layers
    found = []
    if squares:
        found += violations(kdb.Region(squares), activ_keepout, blocked, zone, "Activ filler")
    if bars:
        found += violations(kdb.Region(bars), gatpoly_keepout, blocked, zone, "GatPoly filler")
    return corners, [(box.left, box.bottom, box.right, box.top) for box in squares], \
        [(box.left, box.bottom, box.right, box.top) for box in bars], found


# tiles
frame = outline.bbox()
step = units(TILE_UM)
tiles = [(x, y, min(x + step, frame.right), min(y + step, frame.top))
         for x in range(frame.left, frame.right, step) for y in range(frame.bottom, frame.top, step)]
print(f"front_fill: {len(tiles)} tiles of {TILE_UM} um on {threads} threads", flush=True)
tiled = time.time()
try:
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        results = pool.map(fill_tile, tiles, chunksize=4)
except Exception as error:
    fail(f"tile worker stopped: {error!r}")
print(f"front_fill: tiles done in {time.time() - tiled:.1f} s", flush=True)

squares = kdb.Region()
bars = kdb.Region()
problems = []
for corners, tile_squares, tile_bars, found in results:
    for left, bottom, right, top_edge in tile_squares:
        squares.insert(kdb.Box(left, bottom, right, top_edge))
    for left, bottom, right, top_edge in tile_bars:
        bars.insert(kdb.Box(left, bottom, right, top_edge))
    problems += [f"{message} in tile {kdb.Box(*corners).to_dtype(dbu)}" for message in found]

# filler against its own rules
if not squares.width_check(units(rule("AFil_a1"))).is_empty():
    problems.append("Activ filler narrower than AFil.a1")
if not squares.sized(-units(rule("AFil_a")) // 2).is_empty():
    problems.append("Activ filler wider than AFil.a")
if not squares.space_check(units(rule("AFil_b")), False, kdb.Metrics.Euclidian).is_empty():
    problems.append("Activ filler closer than AFil.b")
if not bars.width_check(units(rule("GFil_b"))).is_empty():
    problems.append("GatPoly filler narrower than GFil.b")
if not bars.sized(-units(rule("GFil_a")) // 2).is_empty():
    problems.append("GatPoly filler wider than GFil.a")
if not bars.space_check(units(rule("GFil_c")), False, kdb.Metrics.Euclidian).is_empty():
    problems.append("GatPoly filler closer than GFil.c")
if not squares.enclosed_check(bars, units(end_cap), False, kdb.Metrics.Euclidian).is_empty():
    problems.append("GatPoly filler end cap over Activ filler below Gat.c")
if squares.count() != squares.merged().count() or bars.count() != bars.merged().count():
    problems.append("filler shapes overlap or abut")
for message in problems[:20]:
    print(f"front_fill: {message}")
if problems:
    fail(f"{len(problems)} keep-out or rule violations of the filler, nothing written")
if squares.is_empty() or bars.is_empty():
    fail(f"no filler site found (Activ {squares.count()}, GatPoly {bars.count()})")

# write
die_area = outline.area() * dbu * dbu
for spec, region, name in ((ACTIV_FILLER, squares, "Activ"), (GATPOLY_FILLER, bars, "GatPoly")):
    target = top.shapes(layout.layer(*spec))
    target.insert(region)
    area = region.area() * dbu * dbu
    print(f"front_fill: {name} filler {spec[0]}/{spec[1]}: {region.count()} shapes, {area:.1f} um2, "
          f"{100 * area / die_area:.2f}% of the outline")
layout.write(args.out)
print(f"front_fill: wrote {args.out} in {time.time() - started:.1f} s")
