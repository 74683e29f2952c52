#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from bisect import bisect_left, bisect_right
from collections import defaultdict
from pathlib import Path

from current_density import (CheckFailure, Layout, Technology, def_statements, fail, place, read_lef, read_macros,
                             rst_table)

RAIL_LAYER = "Metal1"
CUT_LAYER = "Via1"
# via arrays closer than this along one rail belong to one stack
STACK_MERGE_UM = 3.0
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
# a stack takes the voltage of the nearest cell on its rail, which must lie this close
STACK_CELL_UM = 10.0


def read_power(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != POWER_COLUMNS:
            fail(f"{path}:1: unparsed header, expected {' '.join(POWER_COLUMNS)}")
        power = {}
        for line_number, row in enumerate(reader, 2):
            try:
                if len(row) != len(POWER_COLUMNS):
                    raise ValueError
                power[row[0].replace("\\", "")] = abs(float(row[5]))
            except ValueError:
                fail(f"{path}:{line_number}: unparsed line {' '.join(row)[:100]!r}")
    if not power:
        fail(f"{path} holds no instance")
    return power


def sheet_resistance(path, layer):
    """RESISTANCE RPERSQ of a routing layer in the technology LEF."""
    text = Path(path).read_text()
    block = re.search(rf"\bLAYER {layer}\b(.*?)\bEND {layer}\b", text, re.S)
    value = re.search(r"\bRESISTANCE RPERSQ ([0-9.eE+-]+) ;", block.group(1)) if block else None
    if value is None:
        fail(f"layer {layer} has no RESISTANCE RPERSQ in {path}")
    return float(value.group(1))


def read_voltages(path):
    """Voltage of each instance's supply pin, by instance name."""
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != VOLTAGE_COLUMNS:
            fail(f"{path}:1: unparsed header, expected {','.join(VOLTAGE_COLUMNS)}")
        voltages = {}
        for line_number, row in enumerate(reader, 2):
            try:
                if len(row) != len(VOLTAGE_COLUMNS):
                    raise ValueError
                voltages[row[0].replace("\\", "")] = float(row[5])
            except ValueError:
                fail(f"{path}:{line_number}: unparsed line {','.join(row)[:100]!r}")
    if not voltages:
        fail(f"{path} holds no instance")
    return voltages


def rail_offsets(macro, nets):
    """The y of each supply pin's full-width rail shape, from the cell's origin, by net."""
    offsets = {}
    for net in nets:
        shapes = [shape for shape in macro.pins.get(net, []) if shape[0] == RAIL_LAYER]
        rails = [shape for shape in shapes if shape[1] <= 0.001 and shape[3] >= macro.size[0] - 0.001]
        if len(rails) != 1:
            fail(f"cell {macro.name} has {len(rails)} full-width {RAIL_LAYER} shapes on {net}, not one")
        offsets[net] = rails[0]
    return offsets


def read_cells(layout, macros, power, nets):
    """Every placed standard cell that draws current, with its injection point on each supply rail."""
    sections = layout.sections(layout.path)
    injections = {net: defaultdict(list) for net in nets}
    missing = 0
    drawn = 0.0
    offsets_of = {}
    for start, statement in def_statements(sections.get("COMPONENTS", []), layout.path):
        instance, master = statement[1], statement[2]
        text = " ".join(statement)
        marker = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED")]
        if not marker:
            continue
        index = marker[0]
        x, y = layout.micron(statement[index + 2], text), layout.micron(statement[index + 3], text)
        orientation = statement[index + 5]
        macro = macros.get(master)
        if macro is None:
            fail(f"{layout.path}:{start}: instance {instance} of {master}, which no LEF given defines")
        if macro.kind == "BLOCK":
            continue
        name = instance.replace("\\", "")
        if name not in power:
            missing += 1
            continue
        watts = power[name]
        if master not in offsets_of:
            offsets_of[master] = rail_offsets(macro, nets)
        for net in nets:
            box = place(offsets_of[master][net][1:], x, y, orientation, macro.size)
            rail_y = round((box[1] + box[3]) / 2, 3)
            injections[net][rail_y].append(((box[0] + box[2]) / 2, watts, name))
        drawn += watts
    return injections, missing, drawn


def rails_of(layout, net):
    """Follow-pin rails of a net on the rail layer, as (y, x0, x1, width)."""
    index = layout.wires[net].get(RAIL_LAYER)
    if index is None:
        fail(f"{layout.path} has no {RAIL_LAYER} wire on {net}")
    rails = []
    for box, (width, source) in index.items:
        if source == "followpin":
            rails.append((round((box[1] + box[3]) / 2, 3), box[0], box[2], box[3] - box[1]))
    if not rails:
        fail(f"{layout.path} has no follow-pin rail on {net}")
    return rails


def stacks_of(layout, net):
    """Centres of the via arrays from the rail layer up, by rail y."""
    index = layout.via_index[net].get(CUT_LAYER)
    if index is None:
        fail(f"{layout.path} has no {CUT_LAYER} via on {net}")
    stacks = defaultdict(list)
    for box, (x, y, definition) in index.items:
        stacks[round(y + definition.centre[1], 3)].append(x + definition.centre[0])
    merged = {}
    for y, xs in stacks.items():
        xs.sort()
        groups = [[xs[0]]]
        for value in xs[1:]:
            if value - groups[-1][-1] <= STACK_MERGE_UM:
                groups[-1].append(value)
            else:
                groups.append([value])
        merged[y] = [sum(group) / len(group) for group in groups]
    return merged


def worst_current(points, stacks, x0, x1, ohms_per_um, nominal):
    """Largest current along one rail from x0 to x1, in mA, and largest drop from the nominal voltage, in V.

    points are (x, current into the rail in mA, name) and stacks (x, voltage in V). Between two stacks
    the rail is a resistor line with its ends at the stacks' voltages: a current injected at x splits
    in inverse ratio of its distances to the two stacks, and the difference of their voltages drives
    a current through the whole span. Beyond the last stack at either end all of it flows to that stack."""
    points = sorted(points)
    positions = [point[0] for point in points]
    stacks = sorted(stack for stack in stacks if x0 - STACK_MERGE_UM <= stack[0] <= x1 + STACK_MERGE_UM)
    if not stacks:
        return None
    worst = (0.0, x0)
    drop = (0.0, x0)
    edges = [(x0, None)] + stacks + [(x1, None)]
    for number, ((left, left_volts), (right, right_volts)) in enumerate(zip(edges, edges[1:])):
        # a point on a stack belongs to the span on its left
        first = bisect_left(positions, left) if number == 0 else bisect_right(positions, left)
        inside = points[first:bisect_right(positions, right)]
        length = right - left
        both = left_volts is not None and right_volts is not None
        if length <= 0 or (not inside and not both):
            continue

        # current towards the left, in mA, from the span's injections and its stacks' voltages
        if both:
            through = (right_volts - left_volts) / (ohms_per_um * length) * 1000.0
            shares = [(other, amps * (right - other) / length, amps) for other, amps, _ in inside]
        elif left_volts is not None:
            through = 0.0
            shares = [(other, amps, amps) for other, amps, _ in inside]
        else:
            through = 0.0
            shares = [(other, 0.0, amps) for other, amps, _ in inside]
        at_left = through + sum(share for _, share, _ in shares)
        flows = [(abs(at_left), left), (abs(at_left - sum(amps for _, _, amps in shares)), right)]

        # the voltage rises to the right by the leftward current times the rail's resistance
        flow = at_left
        position = left
        rise = 0.0
        profile = [(0.0, left)]
        for other, _, amps in shares:
            rise += ohms_per_um * (other - position) * flow / 1000.0
            profile.append((rise, other))
            position = other
            flow -= amps
            flows.append((abs(flow), other))
        rise += ohms_per_um * (right - position) * flow / 1000.0
        base = left_volts if left_volts is not None else right_volts - rise
        worst = max(worst, max(flows))
        drop = max(drop, max((abs(base + value - nominal), where) for value, where in profile + [(rise, right)]))
    return worst, drop


def main():
    parser = argparse.ArgumentParser(description="current of every follow-pin rail between its via stacks, with the cells' "
                                                 "currents from the sign-off's power, against the kit's DC limit")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF with DCCURRENTDENSITY per layer")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF")
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power analysis")
    parser.add_argument("--voltage", action="append", required=True,
                        help="NET.voltage.csv of the sign-off's IR analysis, once per rail net")
    parser.add_argument("--supply-v", type=float, required=True, help="supply voltage")
    parser.add_argument("--scale", type=float, required=True, help="factor from the analysed power to the IR case's power")
    parser.add_argument("--out", required=True, help="folder for rail_current.rst and rail_current.tsv")
    arguments = parser.parse_args()

    technology = read_lef(Technology, arguments.tech_lef)
    limit_per_um = technology.limit_of(RAIL_LAYER)
    sheet_ohms = sheet_resistance(arguments.tech_lef, RAIL_LAYER)
    voltage_files = {}
    for path in arguments.voltage:
        net = Path(path).name.split(".")[0]
        if net in voltage_files:
            fail(f"two voltage files for {net}: {voltage_files[net]} and {path}")
        voltage_files[net] = path
    nets = list(voltage_files)
    macros = {}
    for path in arguments.lef:
        macros.update(read_lef(read_macros, path))
    power = read_power(arguments.power)
    layout = Layout(arguments.def_path, technology, macros, nets)
    injections, missing, drawn = read_cells(layout, macros, power, nets)
    if missing:
        fail(f"{missing} placed cells of {arguments.def_path} have no power in {arguments.power}")

    rows = []
    failures = []
    summary = []
    for net in nets:
        stacks = stacks_of(layout, net)
        rails = rails_of(layout, net)
        voltages = read_voltages(voltage_files[net])
        # a cell takes current from VDD and gives it to VSS; the voltages scale with the power
        sign = -1.0 if net == "VDD" else 1.0
        nominal = arguments.supply_v if net == "VDD" else 0.0
        used = 0.0
        judged = 0
        worst_drop = None
        worst_net = None
        for rail_y, x0, x1, width in sorted(rails):
            points = [(x, sign * watts / arguments.supply_v * arguments.scale * 1000.0, name)
                      for x, watts, name in injections[net].get(rail_y, []) if x0 <= x <= x1]
            used += abs(sum(point[1] for point in points))
            if not points:
                continue
            rail_stacks = []
            for stack in stacks.get(rail_y, []):
                if not x0 - STACK_MERGE_UM <= stack <= x1 + STACK_MERGE_UM:
                    continue
                nearest = min(points, key=lambda point: abs(point[0] - stack))
                if abs(nearest[0] - stack) > STACK_CELL_UM:
                    fail(f"{net} stack at ({stack:.2f}, {rail_y:.2f}) has no cell within {STACK_CELL_UM:g} um on its rail")
                if nearest[2] not in voltages:
                    fail(f"{nearest[2]} has no voltage in {voltage_files[net]}")
                drop = voltages[nearest[2]] - nominal
                rail_stacks.append((stack, nominal + drop * arguments.scale))
            found = worst_current(points, rail_stacks, x0, x1, sheet_ohms / width, nominal)
            if found is None:
                fail(f"{net} rail at y = {rail_y} um from x = {x0} to {x1} um feeds {len(points)} cells and has no via stack")
            judged += 1
            (current, at), (volts, volts_at) = found
            if worst_drop is None or volts > worst_drop[0]:
                worst_drop = (volts, volts_at, rail_y)
            ratio = current / (limit_per_um * width)
            row = (ratio, rail_y, at, width, current, limit_per_um * width)
            if worst_net is None or row > worst_net:
                worst_net = row
            if ratio > 1.0:
                failures.append(f"{net} rail at ({at:.2f}, {rail_y:.2f}) carries {current:.3f} mA in {width:.2f} um "
                                f"against {limit_per_um * width:.3f} mA ({ratio:.2f} times)")
        expected = drawn / arguments.supply_v * arguments.scale * 1000.0
        if abs(used - expected) > 0.01 * expected:
            fail(f"{net}: the rails take {used:.1f} mA of the cells' {expected:.1f} mA, so cells stand off every rail")
        ratio, rail_y, at, width, current, limit = worst_net
        rows.append([net, f"({at:.2f}, {rail_y:.2f})", f"{width:.2f}", f"{current:.3f}", f"{limit:.3f}", f"{ratio:.3f}", str(judged)])
        summary.append(f"{net}: {judged} rails, {used:.1f} mA of cell current, {sum(len(v) for v in stacks.values())} via stacks; "
                       f"largest drop along a rail {worst_drop[0] * 1000.0:.2f} mV ({worst_drop[0] / arguments.supply_v * 100.0:.2f}% of "
                       f"{arguments.supply_v:g} V) at ({worst_drop[1]:.2f}, {worst_drop[2]:.2f}).")

    text = [
        "Current of the follow-pin rails",
        "===============================",
        "",
        f"Layout {arguments.def_path}, cell power of {arguments.power} at {arguments.supply_v:g} V scaled by {arguments.scale:g}.",
        f"Each {RAIL_LAYER} rail is a resistor line of {sheet_ohms:g} ohm per square between its {CUT_LAYER} stacks, each stack at the",
        "voltage of the nearest cell on its rail in the sign-off's IR analysis, and each cell's current enters the rail at the",
        "cell's middle. Current beyond the last stack at either end flows to that stack.",
        f"The limit is the DCCURRENTDENSITY AVERAGE of {RAIL_LAYER} in {arguments.tech_lef} times the rail's width.",
        "",
        rst_table(["rail", "worst at (um)", "width (um)", "current (mA)", "limit (mA)", "ratio", "rails"], rows),
        "",
    ] + summary
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "rail_current.rst").write_text("\n".join(text) + "\n")
    with open(out / "rail_current.tsv", "w") as handle:
        handle.write("\t".join(["rail", "worst_at", "width_um", "current_ma", "limit_ma", "ratio", "rails"]) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    print("\n".join(text))
    for failure in failures:
        print(f"rail_current: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"rail_current: PASS every follow-pin rail of {', '.join(nets)} within the limit")


if __name__ == "__main__":
    try:
        main()
    except CheckFailure as failure:
        print(f"rail_current: FAIL {failure}")
        sys.exit(1)
