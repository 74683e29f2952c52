#!/usr/bin/env python3
import argparse
import os
import re
import sys

import numpy

KINDS = {
    "flop": "sg13g2_dfrbp_1",
    "inv": "sg13g2_inv_2",
    "buf": "sg13g2_buf_2",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "xor2": "sg13g2_xor2_1",
    "mux2": "sg13g2_mux2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
}
TIE_MASTER = "sg13g2_tielo"
SPARE = re.compile(r"^spare_c(\d{3})_(\w+)$")
TIE_KIND = re.compile(r"^tie\d+$")

# flip-flops and latches of the kit; dlygate is a delay cell, not a latch
REGISTER = re.compile(r"^sg13g2_(s?df\w*|dl[hl]\w*)$")
# clock gates hold a latch but belong to the clock tree, so no spare flop can stand in for one
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp\w*$")
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}

PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tap|antenna)")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
# names that the flow gives to the buffers of timing repair, ports and the clock tree
FLOW_BUFFER = re.compile(r"^(clkbuf_\S+|clk_\S+|rebuffer\d+|hold\d+|input\d+|output\d+|fanout\d+|load_slew\d+"
                         r"|max_cap\d+|max_length\d+|wire\d+|split\d+|\w+_input\d+|\w+_output\d+)$")

WORST_SHOWN = 10


def stop(message):
    print(f"spare_cells: FAIL {message}")
    sys.exit(1)


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            stop(f"LEF {path}: no such file")
        found = 0
        name = macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                name = words[1]
                macro = {"class": "", "size": None, "inputs": set(), "outputs": set()}
                masters[name] = macro
                pin = None
                found += 1
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(";").strip()
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                direction = use = None
            elif pin and words[0] == "DIRECTION":
                direction = words[1]
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[:2] == ["END", pin]:
                if use not in ("POWER", "GROUND"):
                    if direction == "INPUT":
                        macro["inputs"].add(pin)
                    elif direction in ("OUTPUT", "INOUT"):
                        macro["outputs"].add(pin)
                pin = None
            elif words[:2] == ["END", name]:
                macro = None
        if not found:
            stop(f"LEF {path} holds no MACRO")
    missing = sorted(name for name, macro in masters.items() if macro["size"] is None)
    if missing:
        stop(f"LEF gives no SIZE for {len(missing)} masters, first {missing[0]}")
    return masters


def read_def(path):
    if not os.path.isfile(path):
        stop(f"DEF {path}: no such file")
    design = {"name": None, "dbu": None, "die": None, "components": {}, "nets": {}}
    declared = {}
    section = None
    statement = []
    connections = None
    closed = True
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue

            # header and skipped sections
            if section is None:
                if words[0] == "DESIGN" and len(words) >= 2:
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) >= 4:
                        design["die"] = numbers[:4]
                elif len(words) == 3 and words[1].isdigit() and words[2] == ";":
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                if not closed:
                    stop(f"{path}: {section} ends inside a statement")
                section = None
                continue

            # components, one statement over one or more lines
            if section == "COMPONENTS":
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    closed = False
                    continue
                closed = True
                text = " ".join(statement)
                statement = []
                head = re.match(r"^-\s+(\S+)\s+(\S+)", text)
                if not head:
                    stop(f"{path}: component statement not understood: {text[:120]}")
                placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
                name = head.group(1).replace("\\", "")
                if name in design["components"]:
                    stop(f"{path}: component {name} is listed twice")
                if placed:
                    design["components"][name] = (head.group(2), placed.group(1), float(placed.group(2)),
                                                  float(placed.group(3)), placed.group(4))
                else:
                    status = re.search(r"\+\s+(COVER|UNPLACED)", text)
                    design["components"][name] = (head.group(2), status.group(1) if status else "UNPLACED", None, None, None)

            # nets, keeping only the connections ahead of the first option
            elif section == "NETS":
                if words[0] == "-" and closed:
                    if len(words) < 2:
                        stop(f"{path}: net statement without a name: {line.strip()[:120]}")
                    connections = [words[1], []]
                    words = words[2:]
                    closed = False
                if connections is None:
                    stop(f"{path}: line outside a net statement: {line.strip()[:120]}")
                text = " ".join(words)
                if connections[1] is not None:
                    option = text.find("+")
                    if option >= 0:
                        connections[1].append(text[:option])
                        design["nets"][connections[0]] = " ".join(connections[1])
                        connections[1] = None
                    else:
                        connections[1].append(text.rstrip(";"))
                if line.rstrip().endswith(";"):
                    if connections[1] is not None:
                        design["nets"][connections[0]] = " ".join(connections[1])
                    closed = True
                    connections = None
    if section is not None:
        stop(f"{path}: the file ends inside {section}")
    if design["dbu"] is None or design["die"] is None:
        stop(f"{path}: no UNITS DISTANCE MICRONS or DIEAREA")
    for key, what in (("COMPONENTS", "components"), ("NETS", "nets")):
        if key not in declared:
            stop(f"{path}: no {key} section")
        if declared[key] != len(design[what]):
            stop(f"{path}: {key} declares {declared[key]} but lists {len(design[what])}")

    pair = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
    net_of = {}
    for net, text in design["nets"].items():
        pairs = [(instance.replace("\\", ""), pin.replace("\\", "")) for instance, pin in pair.findall(text)]
        leftover = pair.sub("", text).strip()
        if leftover:
            stop(f"{path}: net {net} has connections not understood: {leftover[:80]}")
        design["nets"][net] = pairs
        for instance, pin in pairs:
            if instance != "PIN" and instance not in design["components"]:
                stop(f"{path}: net {net} connects {instance}, which is not a component")
            net_of[(instance, pin)] = net
    design["net_of"] = net_of
    return design


def centre(design, masters, name):
    master, _, x, y, orientation = design["components"][name]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / design["dbu"] + width / 2, y / design["dbu"] + height / 2


def table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule, ""])


def heading(text, level, rst):
    if not rst:
        return f"{text}\n"
    return f"{text}\n{'=-'[level] * len(text)}\n"


def main():
    parser = argparse.ArgumentParser(description="spare cell clusters of a placed or routed layout and their reach to every register")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF, repeatable")
    parser.add_argument("--radius", type=float, default=150.0, help="largest Manhattan distance in um from a register to a spare flop")
    parser.add_argument("--out", required=True, help="report, .rst or .txt")
    parser.add_argument("--used", help="edit file of a metal revision, whose spare lines name the spares it put to use")
    parser.add_argument("--clocked-flops", action="store_true",
                        help="the spare flops are sinks of the clk tree, held in reset, rather than tied off")
    args = parser.parse_args()
    if not args.out.endswith((".rst", ".txt")):
        parser.error("--out must end in .rst or .txt")

    masters = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]
    nets = design["nets"]
    net_of = design["net_of"]
    failures = []

    missing = sorted({master for master, *_ in components.values() if master not in masters})
    if missing:
        stop(f"{counted(len(missing), 'master')} of {args.def_file} in none of the LEF files: {' '.join(missing[:5])}")

    # spares by cluster
    clusters = {}
    misnamed = []
    wrong_master = []
    for name, (master, *_) in components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        kind = found.group(2) if found else None
        if kind not in KINDS and not (kind and TIE_KIND.match(kind)):
            misnamed.append(name)
            continue
        expected = TIE_MASTER if TIE_KIND.match(kind) else KINDS[kind]
        if master != expected:
            wrong_master.append(f"{name} is {master}, expected {expected}")
        clusters.setdefault(int(found.group(1)), {})[kind] = name
    spares = {name: number for number, members in clusters.items() for name in members.values()}
    spare_named = {name for name in components if name.startswith("spare_")}
    if misnamed:
        failures.append(f"{counted(len(misnamed), 'cell')} named spare_ fitting no spare kind: {' '.join(sorted(misnamed)[:5])}")
    if wrong_master:
        failures.append(f"{counted(len(wrong_master), 'spare')} of the wrong master: {'; '.join(sorted(wrong_master)[:5])}")
    if not spares:
        stop(f"no spare cell in {args.def_file}")
    flopless = sorted(f"{number:03d}" for number, members in clusters.items() if "flop" not in members)
    if flopless:
        failures.append(f"{counted(len(flopless), 'cluster')} without a flop: {' '.join(flopless[:10])}")
    unplaced = sorted(name for name in spares if components[name][1] not in ("PLACED", "FIXED"))
    if unplaced:
        failures.append(f"{counted(len(unplaced), 'spare')} not placed: {' '.join(unplaced[:5])}")

    # spares that a metal revision put to use, which must drive a load while every other spare
    # stays tied off and unloaded
    used_spares = set()
    if args.used:
        try:
            lines = open(args.used).read().splitlines()
        except OSError as error:
            stop(f"edit file {args.used} cannot be read: {error}")
        for line in lines:
            fields = line.split("\t")
            if fields[0] == "spare":
                if len(fields) != 4 or fields[2] not in spares:
                    stop(f"{args.used} names a spare that the layout does not hold: {line}")
                used_spares.add(fields[2])
        if not used_spares:
            stop(f"{args.used} names no used spare")

    # the clock of a spare flop, traced up through the tree's buffers to the clk port
    def clock_source(net):
        for _ in range(64):
            drivers = [(instance, other) for instance, other in nets[net]
                       if instance == "PIN" or other in masters[components[instance][0]]["outputs"]]
            if len(drivers) != 1:
                return f"net {net} with {len(drivers)} drivers"
            instance, other = drivers[0]
            if instance == "PIN":
                return "clk" if other == "clk" else f"port {other}"
            master = components[instance][0]
            if CLOCK_GATE.match(master):
                return f"clock gate {instance}"
            if not BUFFER.match(master) or len(masters[master]["inputs"]) != 1:
                return f"{instance} ({master})"
            net = net_of.get((instance, next(iter(masters[master]["inputs"]))))
            if net is None:
                return f"{instance} with an open input"
        return f"a chain of 64 buffers above {net}"

    # tie nets and outputs
    loose = []
    loaded = []
    idle = []
    unclocked = []
    for name, number in sorted(spares.items()):
        master = components[name][0]
        if TIE_KIND.match(name.rsplit("_", 1)[1]):
            continue
        functional_inputs = 0
        for pin in sorted(masters[master]["inputs"]):
            net = net_of.get((name, pin))
            if args.clocked_flops and name.endswith("_flop") and pin == "CLK" and name not in used_spares:
                source = clock_source(net) if net is not None else "nothing"
                if source != "clk":
                    unclocked.append(f"{name}/CLK reaches {source}")
                continue
            if net is None:
                loose.append(f"{name}/{pin} unconnected")
                continue
            drivers = [(instance, other) for instance, other in nets[net]
                       if instance == "PIN" or other in masters[components[instance][0]]["outputs"]]
            held = (len(drivers) == 1 and drivers[0][0] in spares and spares[drivers[0][0]] == number
                    and TIE_KIND.match(drivers[0][0].rsplit("_", 1)[1]))
            if not held and name in used_spares and len(drivers) == 1:
                functional_inputs += 1
            elif not held:
                driven = " ".join(f"{instance}/{other}" for instance, other in drivers) or "nothing"
                loose.append(f"{name}/{pin} on net {net} driven by {driven}")
        load_count = 0
        for pin in sorted(masters[master]["outputs"]):
            net = net_of.get((name, pin))
            loads = [f"{instance}/{other}" for instance, other in nets.get(net, []) if (instance, other) != (name, pin)]
            load_count += len(loads)
            if loads and name not in used_spares:
                loaded.append(f"{name}/{pin} drives {' '.join(loads[:3])} on net {net}")
        if name in used_spares and (not load_count or not functional_inputs):
            idle.append(f"{name} ({load_count} loads, {functional_inputs} driven inputs)")
    if idle:
        failures.append(f"{counted(len(idle), 'used spare')} without a load or a driven input: {'; '.join(idle[:5])}")
    if loose:
        failures.append(f"{counted(len(loose), 'spare input')} not held by a tie cell of the spare's cluster: {'; '.join(loose[:5])}")
    if unclocked:
        failures.append(f"{counted(len(unclocked), 'spare flop')} not clocked from clk through the tree alone: {'; '.join(unclocked[:5])}")
    if loaded:
        failures.append(f"{counted(len(loaded), 'spare output')} with a load: {'; '.join(loaded[:5])}")

    # registers
    used = {master for master, *_ in components.values()}
    unknown = sorted(master for master in used if CLOCK_PINS & masters[master]["inputs"]
                     and not REGISTER.match(master) and not CLOCK_GATE.match(master))
    if unknown:
        failures.append(f"masters with a clock pin that are neither register nor clock gate: {' '.join(unknown)}")
    registers = sorted(name for name, (master, *_) in components.items() if name not in spare_named and REGISTER.match(master))
    if not registers:
        stop(f"no register in {args.def_file}")
    unplaced = [name for name in registers if components[name][1] not in ("PLACED", "FIXED")]
    if unplaced:
        failures.append(f"{counted(len(unplaced), 'register')} not placed: {' '.join(unplaced[:5])}")
    register_masters = sorted({components[name][0] for name in registers})

    # distance to the nearest spare flop
    flops = [(number, members["flop"]) for number, members in sorted(clusters.items())
             if "flop" in members and components[members["flop"]][1] in ("PLACED", "FIXED") and members["flop"] not in used_spares]
    placed_registers = [name for name in registers if components[name][1] in ("PLACED", "FIXED")]
    distances = None
    if not flops:
        failures.append("no placed spare flop left unused")
    elif placed_registers:
        register_points = numpy.array([centre(design, masters, name) for name in placed_registers])
        flop_points = numpy.array([centre(design, masters, name) for _, name in flops])
        nearest = numpy.empty(len(placed_registers), dtype=int)
        distances = numpy.empty(len(placed_registers))
        for start in range(0, len(placed_registers), 2048):
            block = register_points[start:start + 2048]
            spans = (numpy.abs(block[:, None, 0] - flop_points[None, :, 0])
                     + numpy.abs(block[:, None, 1] - flop_points[None, :, 1]))
            nearest[start:start + 2048] = spans.argmin(axis=1)
            distances[start:start + 2048] = spans.min(axis=1)
        order = numpy.argsort(-distances)
        far = int((distances > args.radius).sum())
        if far:
            worst = ", ".join(f"{placed_registers[index]} {distances[index]:.1f} um at "
                              f"({register_points[index][0]:.1f}, {register_points[index][1]:.1f})" for index in order[:3])
            failures.append(f"{counted(far, 'register')} over {args.radius:.1f} um from a spare flop, the worst: {worst}")

    # logic cells
    standard = [(name, master) for name, (master, *_) in components.items()
                if name not in spare_named and masters[master]["class"].split()[:1] == ["CORE"]]
    physical = {name for name, master in standard
                if PHYSICAL.match(master) or set(masters[master]["class"].split()[1:]) & PHYSICAL_CLASSES}
    ties = {name for name, master in standard if name not in physical
            and (TIE_CELL.match(master) or masters[master]["class"].split()[1:2] in (["TIEHIGH"], ["TIELOW"]))}
    logic = [(name, master) for name, master in standard if name not in physical and name not in ties]
    flow_buffers = [name for name, master in logic if BUFFER.match(master) and FLOW_BUFFER.match(name)]
    design_logic = len(logic) - len(flow_buffers)
    spare_logic = sum(1 for name in spares if not TIE_KIND.match(name.rsplit("_", 1)[1]))

    # report
    rst = args.out.endswith(".rst")
    title = design["name"] or os.path.basename(args.def_file)
    text = [heading(f"Spare cells of {title}", 0, rst)]
    text.append(f"The layout {args.def_file} contains {len(clusters)} spare clusters with {spare_logic} spares and "
                f"{len(spares) - spare_logic} tie cells, and {len(registers)} registers.\n")
    text.append(heading("Result", 1, rst))
    text += [f"FAIL {failure}\n" for failure in failures] or [f"PASS every register lies within {args.radius:.1f} um "
                                                               f"of an unused spare flop, every unused spare is tied off and "
                                                               f"unloaded, and every used spare drives a load.\n"]

    text.append(heading("Spares by kind", 1, rst))
    kinds = list(KINDS) + ["tie"]
    counts = {kind: 0 for kind in kinds}
    for members in clusters.values():
        for kind in members:
            counts["tie" if TIE_KIND.match(kind) else kind] += 1
    used_counts = {kind: 0 for kind in kinds}
    for name in used_spares:
        used_counts[SPARE.match(name).group(2)] += 1
    text.append(table(["kind", "master", "cells", "used", "left"], [[kind, KINDS.get(kind, TIE_MASTER), counts[kind],
                       used_counts[kind], counts[kind] - used_counts[kind]] for kind in kinds]))
    if used_spares:
        text.append("Used spares: " + ", ".join(f"``{name}``" if rst else name for name in sorted(used_spares)) + ". "
                    "The distances below count only the spare flops left unused.\n")

    text.append(heading("Share of the logic", 1, rst))
    text.append("Logic cells are the standard cells other than spares, fillers, decaps, taps, antenna diodes and tie cells. "
                "The design's logic also leaves out the buffers, inverters and delay cells that the flow names as timing repair, "
                "port or clock tree cells (rebuffer, hold, clkbuf and the like), and the share of the spares is taken against it.\n")
    text.append(table(["count", "cells", "spares"], [
        ["logic cells", len(logic), f"{100.0 * spare_logic / max(len(logic), 1):.2f}%"],
        ["flow buffers among them", len(flow_buffers), ""],
        ["design's logic", design_logic, f"{100.0 * spare_logic / max(design_logic, 1):.2f}%"],
        ["tie cells, not counted", len(ties), ""],
    ]))

    text.append(heading("Register distances", 1, rst))
    text.append(f"Registers are the cells of masters {', '.join(register_masters)}. "
                f"Clock gates are not counted. The distance is Manhattan, from the register's centre to the centre "
                f"of the nearest spare flop, because the wire of a metal fix runs in x and y.\n")
    per_cluster = {}
    if distances is not None:
        for index in nearest:
            per_cluster[flops[index][0]] = per_cluster.get(flops[index][0], 0) + 1
        text.append(table(["figure", "value"], [
            ["registers measured", len(placed_registers)],
            ["largest", f"{distances.max():.1f} um"],
            ["median", f"{numpy.median(distances):.1f} um"],
            ["over the radius", f"{int((distances > args.radius).sum())} (radius {args.radius:.1f} um)"],
        ]))
        rows = [[placed_registers[index], f"{register_points[index][0]:.1f}", f"{register_points[index][1]:.1f}",
                 f"{distances[index]:.1f}", f"{flops[nearest[index]][0]:03d}"] for index in order[:WORST_SHOWN]]
        text.append(table(["register", "x um", "y um", "distance um", "cluster"], rows))

        # reach of every kind, for the fixes that need more than a flop
        text.append("The reach of each kind is the largest and the median distance from a register to the nearest spare "
                    "of that kind. Only the flop is bound by the radius.\n")
        rows = []
        for kind in KINDS:
            places = [centre(design, masters, members[kind]) for members in clusters.values()
                      if kind in members and components[members[kind]][1] in ("PLACED", "FIXED")]
            if not places:
                rows.append([kind, 0, "", ""])
                continue
            points = numpy.array(places)
            reach = numpy.empty(len(placed_registers))
            for start in range(0, len(placed_registers), 2048):
                block = register_points[start:start + 2048]
                reach[start:start + 2048] = (numpy.abs(block[:, None, 0] - points[None, :, 0])
                                             + numpy.abs(block[:, None, 1] - points[None, :, 1])).min(axis=1)
            rows.append([kind, len(places), f"{reach.max():.1f}", f"{numpy.median(reach):.1f}"])
        text.append(table(["kind", "cells", "largest um", "median um"], rows))
    else:
        text.append("No distance was measured.\n")

    text.append(heading("Clusters", 1, rst))
    rows = []
    for number, members in sorted(clusters.items()):
        points = [centre(design, masters, name) for name in members.values() if components[name][1] in ("PLACED", "FIXED")]
        x, y = (f"{sum(point[axis] for point in points) / len(points):.1f}" for axis in (0, 1)) if points else ("-", "-")
        held = [kind for kind in KINDS if kind in members]
        tie_count = sum(1 for kind in members if TIE_KIND.match(kind))
        rows.append([f"{number:03d}", x, y, " ".join(held) + f", {tie_count} ties", per_cluster.get(number, 0)])
    text.append(table(["cluster", "x um", "y um", "kinds held", "registers nearest"], rows))

    try:
        with open(args.out, "w") as report:
            report.write("\n".join(text))
    except OSError as error:
        stop(f"report {args.out} cannot be written: {error}")

    print(f"{len(clusters)} clusters, {spare_logic} spares ({100.0 * spare_logic / max(design_logic, 1):.2f}% of "
          f"{design_logic} logic cells without flow buffers, {100.0 * spare_logic / max(len(logic), 1):.2f}% of {len(logic)} with them), "
          f"{len(spares) - spare_logic} tie cells")
    if distances is not None:
        print(f"{len(placed_registers)} registers, nearest spare flop at most {distances.max():.1f} um, "
              f"median {numpy.median(distances):.1f} um, radius {args.radius:.1f} um")
    print(f"report in {args.out}")
    if failures:
        for failure in failures:
            print(f"spare_cells: FAIL {failure}")
        return 1
    print(f"spare_cells: PASS {len(placed_registers)} registers within {args.radius:.1f} um of a spare flop "
          f"(largest {distances.max():.1f} um) in {len(clusters)} clusters")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"spare_cells: FAIL the check stopped: {type(error).__name__}: {error}")
        sys.exit(1)
