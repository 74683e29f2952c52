#!/usr/bin/env python3
import argparse
import json
import math
import multiprocessing
import os
import re
import sys
import time

import klayout.db as kdb

MAX_THREADS = 4
TOLERANCE_POINTS = 0.1
DRAWING, FILLER, MASK, SLIT = 0, 22, 20, 24
LAYERS = [("Activ", 1), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
GATPOLY, CONT, NWELL = (5, 0), (6, 0), (31, 0)
PLAIN_FILLERS = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]
FILLER_MASTER = re.compile(r"sg13g2_(fill|decap)_\d+")
SUPPORT_MASTER = re.compile(r"sg13g2_(tiehi|tielo|antenna\w*|tap\w*)")


def fail(message):
    print(f"window_content: FAIL {message}", flush=True)
    sys.exit(1)


parser = argparse.ArgumentParser(description="content of every density window of the routed block")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--gds", required=True, help="routed GDS with the kit's cells and the SRAMs merged")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", action="append", required=True, help="cell and macro LEFs")
parser.add_argument("--cell-gds", required=True, help="the kit's standard cell GDS")
parser.add_argument("--settings", default="flow/settings.tcl")
parser.add_argument("--threads", type=int, default=MAX_THREADS)
parser.add_argument("--out", required=True)
args = parser.parse_args()
threads = max(1, min(args.threads, MAX_THREADS))
started = time.time()

# inputs
for path in [args.def_file, args.gds, args.tech_lef, args.cell_gds, args.settings, *args.lef]:
    if not os.path.isfile(path):
        fail(f"input {path}: no such file")
pdk_root = os.environ.get("PDK_ROOT")
if not pdk_root:
    fail("PDK_ROOT is not set, so the kit's rule values cannot be read")
rule_file = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
rule_override = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
for path in (rule_file, rule_override):
    if not os.path.isfile(path):
        fail(f"rule values {path}: no such file")
try:
    with open(rule_file) as handle:
        rules = json.load(handle)["drc_rules"]
    with open(rule_override) as handle:
        rules.update(json.load(handle).get("drc_rules", {}))
except (OSError, ValueError, KeyError) as error:
    fail(f"rule values unreadable: {error}")


def rule(key):
    value = rules.get(key)
    if not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"rule value {key} missing from {rule_file}")
    return float(value)


window_um = rule("AFil_g_w")
activ_minimum = rule("AFil_g2")

with open(args.settings) as handle:
    found = re.search(r"^\s*set\s+macro_halo\s+([0-9.]+)", handle.read(), re.M)
if not found:
    fail(f"{args.settings} sets no macro_halo")
macro_halo_um = float(found.group(1))

# lef sizes
sizes = {}
site_size = None
for path in [args.tech_lef, *args.lef]:
    with open(path) as handle:
        text = handle.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
    site = re.search(r"^SITE\s+CoreSite(.*?)^END\s+CoreSite", text, re.M | re.S)
    if site:
        size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", site.group(1))
        site_size = (float(size.group(1)), float(size.group(2)))
if site_size is None:
    fail("no LEF defines the site CoreSite")

# def
with open(args.def_file) as handle:
    def_text = handle.read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", def_text, re.M)
if not units or not die:
    fail(f"{args.def_file}: no UNITS or DIEAREA")
def_units = int(units.group(1))
if def_units != 1000:
    fail(f"{args.def_file}: {def_units} units per micron, the GDS database unit is 1 nm")
die_box = kdb.Box(*(int(value) for value in die.groups()))


def section(name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", def_text, re.M | re.S)
    if not found:
        fail(f"{args.def_file}: no {name} section")
    return found.group(1)


rows = []
for name, x, y, orient, count, step in re.findall(
        r"^ROW\s+(\S+)\s+CoreSite\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", def_text, re.M):
    rows.append((int(x), int(y), orient, int(count), int(step)))
if not rows:
    fail(f"{args.def_file}: no ROW")
row_height = round(site_size[1] * 1000)

component_pattern = re.compile(r"-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*;")
components = []
text = section("COMPONENTS")
for statement in text.split(";"):
    statement = statement.strip()
    if not statement:
        continue
    found = component_pattern.match(statement + " ;")
    if not found:
        fail(f"{args.def_file}: component line not understood: {statement[:120]}")
    name, master, _, x, y, orient = found.groups()
    components.append((master, int(x), int(y), orient))

blockages = kdb.Region()
blockage_text = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", def_text, re.M | re.S)
if blockage_text:
    for x0, y0, x1, y1 in re.findall(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                     blockage_text.group(1)):
        blockages.insert(kdb.Box(int(x0), int(y0), int(x1), int(y1)))
blockages.merge()

# power grid shapes of the special nets, used as a mask on the top cell's own shapes
grid_masks = {name: kdb.Region() for name, _ in LAYERS if name.startswith("Metal")}
grid_vias = set()
special = section("SPECIALNETS")
for layer, width, rest in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)([^\n]*)", special):
    rest = rest.strip().rstrip(";").strip()
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", rest)
    via = re.search(r"\)\s+(\w+)$", rest)
    if via:
        grid_vias.add(via.group(1))
    if layer not in grid_masks or int(width) == 0 or len(points) < 2:
        continue
    half = int(width) // 2
    x, y = None, None
    corners = []
    for px, py in points:
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        corners.append((x, y))
    for (x0, y0), (x1, y1) in zip(corners, corners[1:]):
        grid_masks[layer].insert(kdb.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
for region in grid_masks.values():
    region.merge()
if not grid_vias:
    fail(f"{args.def_file}: the special nets place no via, so the power grid vias cannot be told from the signal vias")

# classes of the placed masters
macro_masters = {master for master, *_ in components if master in sizes and not master.startswith("sg13g2_")}
missing = sorted({master for master, *_ in components if master not in sizes})
if missing:
    fail(f"no LEF size for {len(missing)} masters, first {missing[0]}")


def master_class(master):
    if master in macro_masters:
        return "sram"
    if FILLER_MASTER.fullmatch(master):
        return f"fill {master}"
    if SUPPORT_MASTER.fullmatch(master):
        return "tie, antenna, tap"
    return "logic"


classes = {}
for master, *_ in components:
    classes.setdefault(master, master_class(master))
filler_masters = sorted({master for master, group in classes.items() if group.startswith("fill ")})
cell_groups = ["logic", "tie, antenna, tap"] + [f"fill {master}" for master in filler_masters]
if not macro_masters:
    fail("the DEF places no macro")


def placement(master, x, y, orient):
    width, height = (round(value * 1000) for value in sizes[master])
    transforms = {"N": kdb.Trans(kdb.Trans.R0, x, y), "FS": kdb.Trans(kdb.Trans.M0, x, y + height),
                  "S": kdb.Trans(kdb.Trans.R180, x + width, y + height), "FN": kdb.Trans(kdb.Trans.M90, x + width, y)}
    if orient not in transforms:
        fail(f"orientation {orient} of a {master} is not handled")
    return transforms[orient], kdb.Box(x, y, x + width, y + height)


# kit cells placed as the def places them
kit = kdb.Layout()
try:
    kit.read(args.cell_gds)
except RuntimeError as error:
    fail(f"cell GDS {args.cell_gds} unreadable: {error}")
if abs(kit.dbu - 0.001) > 1e-12:
    fail(f"cell GDS {args.cell_gds}: database unit {kit.dbu}, expected 0.001")
kit_layers = {name: kit.layer(number, DRAWING) for name, number in LAYERS}
activ_index = kit_layers["Activ"]
needed = sorted(set(master for master, group in classes.items() if group != "sram") | set(PLAIN_FILLERS))
master_activ = {}
for master in needed:
    cell = kit.cell(master)
    if cell is None or cell.is_ghost_cell() or cell.bbox().empty():
        fail(f"master {master} has no layout in {args.cell_gds}")
    area = kdb.Region(cell.begin_shapes_rec(activ_index)).area() * 1e-6
    if area <= 0:
        fail(f"master {master} has no Activ in {args.cell_gds}")
    master_activ[master] = area

group_cells = {group: kit.create_cell(f"class {group}") for group in cell_groups}
footprints = {group: kdb.Region() for group in ["sram"] + cell_groups}
counts = {}
placed_area = 0
for master, x, y, orient in components:
    group = classes[master]
    counts[master] = counts.get(master, 0) + 1
    trans, box = placement(master, x, y, orient)
    footprints[group].insert(box)
    if group == "sram":
        continue
    placed_area += box.area()
    group_cells[group].insert(kdb.CellInstArray(kit.cell(master).cell_index(), trans))

# block gds
block = kdb.Layout()
try:
    block.read(args.gds)
except RuntimeError as error:
    fail(f"GDS {args.gds} unreadable: {error}")
if len(block.top_cells()) != 1:
    fail(f"GDS {args.gds} has {len(block.top_cells())} top cells")
top = block.top_cell()
if abs(block.dbu - 0.001) > 1e-12:
    fail(f"GDS {args.gds}: database unit {block.dbu}, expected 0.001")
ghosts = [cell.name for cell in block.each_cell() if cell.is_ghost_cell()]
if ghosts:
    fail(f"{len(ghosts)} cells of {args.gds} have no layout, first {ghosts[0]}")
for master in macro_masters:
    cell = block.cell(master)
    index = block.find_layer(8, DRAWING)
    if cell is None or index is None or cell.begin_shapes_rec(index).at_end():
        fail(f"macro {master} has no Metal1 in {args.gds}: its layout is not merged in")
outline = kdb.Region()
for datatype in (0, 4):
    index = block.find_layer(189, datatype)
    if index is not None:
        outline.insert(top.shapes(index))
if outline.is_empty() or outline.bbox() != die_box:
    fail(f"the prBoundary of {top.name} in the GDS is {outline.bbox()}, the DEF die is {die_box}")

# every top-level instance must be a placed master or a via
# the classes are copies of the top cell's instances, because a cell selection of the shape
# iterator would also take the vias and devices inside the SRAMs
gds_counts = {}
block_classes = {key: block.create_cell(f"class {key}") for key in ("sram", "grid vias", "routing vias")}
for instance in top.each_inst():
    name = block.cell(instance.cell_index).name
    if name.startswith("VIA_"):
        block_classes["grid vias" if name[4:] in grid_vias else "routing vias"].insert(instance.cell_inst)
        continue
    if name in macro_masters:
        block_classes["sram"].insert(instance.cell_inst)
    gds_counts[name] = gds_counts.get(name, 0) + instance.size()
if gds_counts != counts:
    differing = sorted(set(gds_counts) ^ set(counts) | {m for m in counts if gds_counts.get(m) != counts[m]})
    fail(f"the GDS and the DEF place different cells, first {differing[0]}: "
         f"{gds_counts.get(differing[0], 0)} against {counts.get(differing[0], 0)}")
print(f"window_content: inputs read in {time.time() - started:.1f} s", flush=True)

# rows and core
row_region = kdb.Region()
for x, y, orient, count, step in rows:
    row_region.insert(kdb.Box(x, y, x + count * step, y + row_height))
row_region.merge()
core_box = row_region.bbox()
core_region = kdb.Region(core_box)
sram_region = footprints["sram"].merged()
halo_region = sram_region.sized(round(macro_halo_um * 1000))
for group in footprints:
    footprints[group].merge()
all_cells = kdb.Region()
for group in cell_groups:
    all_cells += footprints[group]
if all_cells.merged().area() != placed_area:
    fail("the DEF places overlapping cells")


# windows as the kit's deck places them, backup windows on the top and right edges included
def window_grid():
    size, step = round(window_um * 1000), round(window_um * 500)
    width, height = die_box.width(), die_box.height()
    count_x = max(1 + (width - size) // step, 1)
    count_y = max(1 + (height - size) // step, 1)
    starts = [(i * step, j * step, "") for i in range(count_x) for j in range(count_y)]
    need_top = height > size + (count_y - 1) * step
    need_right = width > size + (count_x - 1) * step
    top_y, right_x = max(height - size, 0), max(width - size, 0)
    if need_top:
        starts += [(i * step, top_y, "top backup") for i in range(max(2, count_x))]
    if need_right:
        starts += [(right_x, j * step, "right backup") for j in range(max(2, count_y))]
    if (need_top and width > size) or (need_right and height > size):
        starts += [(right_x, top_y + j * step, "corner backup") for j in range(2)]
    boxes, seen, dropped = [], set(), 0
    for x, y, kind in starts:
        box = kdb.Box(die_box.left + x, die_box.bottom + y, die_box.left + x + size, die_box.bottom + y + size)
        # the deck drops the windows that reach beyond the outline
        if not die_box.contains(box.p1) or not die_box.contains(box.p2):
            dropped += 1
            continue
        key = (box.left, box.bottom)
        if key not in seen:
            seen.add(key)
            boxes.append((box, kind))
    return boxes, dropped


windows, dropped_windows = window_grid()


def block_region(number, datatype, box, source=None):
    index = block.find_layer(number, datatype)
    if index is None:
        return kdb.Region()
    cell = top if source is None else block_classes[source]
    return kdb.Region(cell.begin_shapes_rec_overlapping(index, box))


def material(number, box):
    region = block_region(number, DRAWING, box) + block_region(number, FILLER, box)
    if number == 1:
        region += block_region(number, MASK, box)
    return (region - block_region(number, SLIT, box)) & kdb.Region(box)


def top_shapes(number, box):
    index = block.find_layer(number, DRAWING)
    if index is None:
        return kdb.Region()
    iterator = top.begin_shapes_rec_overlapping(index, box)
    iterator.max_depth = 0
    region = kdb.Region(iterator)
    region.merged_semantics = False
    return region


class Failure(Exception):
    pass


def window_figures(item):
    position, (box, kind) = item
    area = box.area()
    window = kdb.Region(box)
    figures = []

    def record(group, name, value):
        figures.append((group, name, value * 1e-6, 100.0 * value / area))

    # floorplan shares
    sram = sram_region & window
    core = core_region & window
    rows_in = row_region & window
    no_rows = core - rows_in - sram
    halo = no_rows & halo_region
    keep_out = (no_rows - halo) & blockages
    other = no_rows - halo - keep_out
    margin = window - core_region
    shares = [("SRAM footprints", sram.area()), ("macro halos without rows", halo.area()),
              ("keep-outs without rows", keep_out.area()), ("other core without rows", other.area()),
              ("core with rows", rows_in.area()), ("margin outside the core", margin.area())]
    if sum(value for _, value in shares) != area:
        raise Failure(f"window {position}: floorplan shares add up to {sum(v for _, v in shares)} of {area}")
    for name, value in shares:
        record("floorplan", name, value)

    # row contents
    used = 0
    for group in cell_groups:
        value = (footprints[group] & rows_in).area()
        used += value
        record("rows", group, value)
    record("rows", "empty sites", rows_in.area() - used)

    # layers by class
    for name, number in LAYERS:
        direct = material(number, box).area()
        parts = {"sram": block_region(number, DRAWING, box, source="sram") & window}
        for group in cell_groups:
            parts[group] = kdb.Region(group_cells[group].begin_shapes_rec_overlapping(kit_layers[name], box)) & window
        own = top_shapes(number, box)
        mask = grid_masks.get(name)
        grid_own = own.inside(mask) if mask is not None else kdb.Region()
        signal_own = own.not_inside(mask) if mask is not None else own
        parts["power grid"] = (grid_own + block_region(number, DRAWING, box, source="grid vias")) & window
        parts["signal routing"] = (signal_own + block_region(number, DRAWING, box, source="routing vias")) & window
        union = kdb.Region()
        total = 0
        for group, region in parts.items():
            value = region.area()
            total += value
            union += region
            record(name, group, value)
        explained = union.area()
        record(name, "overlap between classes", explained - total)
        record(name, "sum of the classes", explained)
        record(name, "direct measurement", direct)
        record(name, "difference", explained - direct)
    return position, figures


def parallel(function, items):
    if threads == 1:
        return [function(item) for item in items]
    with multiprocessing.get_context("fork").Pool(threads) as pool:
        return pool.map(function, items, chunksize=1)


try:
    results = dict(parallel(window_figures, list(enumerate(windows))))
except (Failure, RuntimeError) as error:
    fail(str(error))
measured = time.time() - started
print(f"window_content: windows measured after {measured:.1f} s", flush=True)

# outputs
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "windows.tsv"), "w") as tsv:
    tsv.write("window\tleft_um\tbottom_um\tright_um\ttop_um\tkind\tgroup\titem\tum2\tpercent\n")
    for position, (box, kind) in enumerate(windows):
        for group, name, um2, percent in results[position]:
            tsv.write(f"{position}\t{box.left / 1000:g}\t{box.bottom / 1000:g}\t{box.right / 1000:g}\t{box.top / 1000:g}\t"
                      f"{kind or 'regular'}\t{group}\t{name}\t{um2:.2f}\t{percent:.4f}\n")


# agreement with the gds
for position, (box, kind) in enumerate(windows):
    for group, name, _, percent in results[position]:
        if name == "difference" and abs(percent) >= TOLERANCE_POINTS:
            fail(f"window {position} {group}: the classes add up to {percent:+.3f} points off the direct measurement")


def figure(position, group, name):
    for entry in results[position]:
        if entry[0] == group and entry[1] == name:
            return entry
    fail(f"window {position}: no figure {group} {name}")


activ = [figure(position, "Activ", "direct measurement")[3] for position in range(len(windows))]
lowest = activ.index(min(activ))
highest = activ.index(max(activ))

# what if, lowest window only
what_if_start = time.time()
low_box = windows[lowest][0]
low_window = kdb.Region(low_box)
rows_by_y = {}
for master, x, y, orient in components:
    if classes[master].startswith("fill "):
        rows_by_y.setdefault(y, []).append((x, round(sizes[master][0] * 1000)))
row_orient = {y: orient for x, y, orient, count, step in rows}
site_width = round(site_size[0] * 1000)
replacement = kit.create_cell("what if fill")
replaced = {master: 0 for master in PLAIN_FILLERS}
search = low_box.enlarged(kdb.Vector(20000, 20000))
for y, cells in rows_by_y.items():
    if y + row_height < search.bottom or y > search.top:
        continue
    cells.sort()
    runs = []
    for x, width in cells:
        if runs and runs[-1][1] == x:
            runs[-1][1] = x + width
        else:
            runs.append([x, x + width])
    for start, end in runs:
        if end < search.left or start > search.right:
            continue
        x = start
        while x < end:
            for master in PLAIN_FILLERS:
                width = round(sizes[master][0] * 1000)
                if x + width <= end:
                    break
            else:
                fail(f"a filler run at ({start}, {y}) is not a whole number of sites")
            trans, _ = placement(master, x, y, row_orient.get(y, "N"))
            replacement.insert(kdb.CellInstArray(kit.cell(master).cell_index(), trans))
            if low_box.contains(kdb.Point(x + width // 2, y + row_height // 2)):
                replaced[master] += 1
            x += width

activ_kept = block_region(1, DRAWING, low_box, source="sram")
for group in cell_groups:
    if not group.startswith("fill "):
        activ_kept += kdb.Region(group_cells[group].begin_shapes_rec_overlapping(activ_index, low_box))
activ_new = activ_kept + kdb.Region(replacement.begin_shapes_rec_overlapping(activ_index, low_box))
with_plain_fillers = (activ_new & low_window).area()

# activ filler squares, with the kit's size, spacing and clearances
square_x, square_y = round(rule("AFil_size_x") * 1000), round(rule("AFil_size_y") * 1000)
space, offset = round(rule("AFil_space") * 1000), round(rule("AFil_offset") * 1000)
clear_poly, clear_activ, clear_nwell = (round(rule(key) * 1000) for key in ("AFil_c", "AFil_c1", "AFil_d"))
reach = low_box.enlarged(kdb.Vector(5000, 5000))
poly_cont = block_region(*GATPOLY, reach) + block_region(*CONT, reach)
nwell = block_region(*NWELL, reach)
activ_reach = activ_kept + kdb.Region(replacement.begin_shapes_rec_overlapping(activ_index, reach))
free = low_window - sram_region - all_cells
free -= poly_cont.sized(clear_poly, clear_poly, 2)
free -= activ_reach.sized(clear_activ, clear_activ, 2)
free -= nwell.sized(clear_nwell, clear_nwell, 2) - nwell.sized(-clear_nwell, -clear_nwell, 2)
free.merge()
squares = kdb.Layout()
squares.dbu = 0.001
square_cell = squares.create_cell("square")
square_cell.shapes(squares.layer(1, FILLER)).insert(kdb.Box(0, 0, square_x, square_y))
target = squares.create_cell("fill")
# footprint as in the kit's filler pattern, half the spacing either side, with staggered columns
footprint = kdb.Box(-space // 2, 0, square_x + space // 2, square_y)
target.fill_region(free, square_cell.cell_index(), footprint, kdb.Vector(square_x + space, offset),
                   kdb.Vector(0, square_y + space), kdb.Point(die_box.left, die_box.bottom), None, kdb.Vector(), None)
square_count = sum(instance.size() for instance in target.each_inst())
square_area = square_count * square_x * square_y
what_if_seconds = time.time() - what_if_start

def box_text(box):
    return f"x {box.left / 1000:g} to {box.right / 1000:g} um, y {box.bottom / 1000:g} to {box.top / 1000:g} um"


lines = []
lines.append(f"{len(windows)} windows of {window_um:g} um stepped by {window_um / 2:g} um "
             f"({sum(1 for _, kind in windows if kind)} backup, {dropped_windows} dropped beyond the outline as the deck drops them)")
lines.append(f"Activ from {min(activ):.2f}% to {max(activ):.2f}% against the minimum of {100 * activ_minimum:g}% (AFil.g2)")
lines.append(f"lowest window {lowest}: {box_text(windows[lowest][0])}")
lines.append(f"highest window {highest}: {box_text(windows[highest][0])}")
lines.append("")
lines.append(f"{'group':<10} {'item':<32} {'lowest um2':>12} {'%':>7} {'highest um2':>12} {'%':>7}")
for group, name, um2, percent in results[lowest]:
    other = figure(highest, group, name)
    lines.append(f"{group:<10} {name:<32} {um2:>12.1f} {percent:>7.2f} {other[2]:>12.1f} {other[3]:>7.2f}")
lines.append("")
low_area = low_box.area()
lines.append(f"estimates for window {lowest}, not a run of the kit's filler:")
lines.append(f"  Activ as built {activ[lowest]:.2f}%")
lines.append("  fillers replaced by the largest plain filler that fits ("
             + ", ".join(f"{count} {master}" for master, count in replaced.items()) + f"): {100 * with_plain_fillers / low_area:.2f}%")
lines.append(f"  and Activ filler squares outside the cells and macros ({square_count} squares of "
             f"{square_x / 1000:g} x {square_y / 1000:g} um in {free.area() * 1e-6:.0f} um2 of room): "
             f"{100 * (with_plain_fillers + square_area) / low_area:.2f}%")
lines.append("  Activ per master (um2): " + ", ".join(f"{master} {master_activ[master]:.3f}"
                                                     for master in PLAIN_FILLERS + [m for m in filler_masters if m not in PLAIN_FILLERS]))
lines.append("")
lines.append(f"threads {threads}; windows {measured:.1f} s, what if {what_if_seconds:.1f} s, total {time.time() - started:.1f} s")
with open(os.path.join(args.out, "summary.txt"), "w") as summary:
    summary.write("\n".join(lines) + "\n")
print("\n".join(lines))
