#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DOMAIN_UNITS = ["u_vector_in", "u_accumulator", "u_queue", "u_head_window", "u_collar", "clock gates",
                "SRAM pair", "slice registers"]
TOP_UNITS = ["u_merge_tree", "u_timeline", "u_realign", "u_status", "u_tap", "u_mbist", "u_reset_sync",
             "output ports"]
DOMAINS = 8
ROW_ORDER = DOMAIN_UNITS + TOP_UNITS + ["unreached"]

# port groups by label, direction and port names
PORT_GROUPS = [
    ("vec_valid, vec_data in", "input", ["vec_valid", "vec_data"]),
    ("vec_ready out", "output", ["vec_ready"]),
    ("edge_* out", "output", ["edge_valid", "edge_fraction", "edge_type", "edge_domain", "edge_merged",
                              "edge_overflow"]),
    ("status_* out", "output", ["status_late", "status_overflow", "status_error", "status_active"]),
    ("match_* in", "input", ["match_valid", "match_domains"]),
    ("match_* out", "output", ["match_restart", "match_timestamp"]),
    ("TAP in", "input", ["tck", "trst_n", "tms", "tdi"]),
    ("TAP out", "output", ["tdo"]),
    ("scan and test in", "input", ["test_mode", "scan_en", "scan_in"]),
    ("scan out", "output", ["scan_out"]),
    ("clk, rst_n in", "input", ["clk", "rst_n"]),
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def base_name(pin):
    return pin.split("[", 1)[0]


# liberty: area, pin directions and whether the cell holds state
def read_liberty(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"missing Liberty file {path}")
        stack = []
        cell = None
        for number, line in enumerate(Path(path).read_text().splitlines(), 1):
            text = line.split("//", 1)[0].strip()
            group = re.match(r'(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', text) or re.match(r"(\w+)\s*\((.*)\{", text)
            if group:
                kind, name = group.group(1), group.group(2)
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = {"area": None, "inputs": set(), "outputs": set(), "state": False, "functions": {}}
                    cells[name] = cell
                elif cell is not None and kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory"):
                    cell["state"] = True
            elif cell is not None and stack:
                attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if attribute:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    kind, name = stack[-1]
                    if key == "area" and kind == "cell":
                        cell["area"] = float(value)
                    elif key == "clock_gating_integrated_cell" and kind == "cell":
                        cell["state"] = True
                    elif key == "direction" and kind in ("pin", "bus"):
                        if value == "input":
                            cell["inputs"].add(base_name(name))
                        elif value in ("output", "inout"):
                            cell["outputs"].add(base_name(name))
                    elif key == "function" and kind == "pin":
                        cell["functions"][base_name(name)] = value
            if text.count("{") != (1 if group else 0):
                fail(f"{path}:{number}: a line that this reader does not take: {text}")
            for _ in range(text.count("}")):
                if not stack:
                    fail(f"{path}:{number}: unbalanced braces")
                kind, _name = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
    for name, cell in cells.items():
        if cell["area"] is None:
            fail(f"cell {name} has no area in the Liberty")
        if any(pin not in cell["functions"] for pin in cell["outputs"]):
            cell["state"] = True
    if not cells:
        fail("no cell read from the Liberty")
    return cells


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


# flat structural netlist: one module of ports, wires and instances with named pins
def read_netlist(path):
    if not Path(path).is_file():
        fail(f"missing netlist {path}")
    raw = Path(path).read_text()
    header = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    header_lines = sum(1 for line in raw.splitlines()
                       if (match := header.match(line)) and match.group(1) not in keywords)

    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), raw, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        tokens.append((match.group(0), line))

    statements = []
    current = []
    for token in tokens:
        if token[0] == ";":
            statements.append(current)
            current = []
        elif token[0] == "endmodule":
            if current:
                statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        fail(f"{path}:{current[0][1]}: statement without an end: {' '.join(word for word, _ in current[:8])}")
    if not statements or statements[0][0][0] != "module":
        fail(f"{path}: no module header")
    if sum(1 for statement in statements if statement and statement[0][0] == "module") != 1:
        fail(f"{path}: more than one module, the netlist is not flat")

    ports = {}
    widths = {}
    instances = {}
    for statement in statements[1:]:
        words = [word for word, _ in statement]
        start = statement[0][1]
        if words[0] in ("input", "output", "inout", "wire"):
            names, width = declared(words[1:], path, start)
            for name in names:
                widths[name] = width
                if words[0] != "wire":
                    ports[name] = words[0]
        elif words[0] == "assign":
            fail(f"{path}:{start}: assign statements are not taken")
        else:
            master, name, pins = instance(words, path, start)
            if name in instances:
                fail(f"{path}:{start}: instance {name} appears twice")
            instances[name] = (master, pins, start)

    if len(instances) != header_lines:
        fail(f"{path}: {len(instances)} instances read but {header_lines} instance lines counted")
    if not instances:
        fail(f"{path}: no instance")
    port_bits = {}
    for name, direction in ports.items():
        for bit in bits(name, widths[name]):
            port_bits[bit] = direction
    for master, pins, start in instances.values():
        for pin, nets in pins.items():
            for net in nets:
                width = widths.get(net)
                if width is not None and width[0] != width[1]:
                    fail(f"{path}:{start}: whole bus {net} on pin {pin}")
    return port_bits, instances


def plain(word):
    return word[1:] if word.startswith("\\") else word


def declared(words, path, line):
    width = (0, 0)
    if words[:1] == ["["]:
        if len(words) < 5 or words[2] != ":" or words[4] != "]":
            fail(f"{path}:{line}: cannot parse the declaration {' '.join(words)}")
        width = (int(words[1]), int(words[3]))
        words = words[5:]
    names = [plain(word) for word in words if word != ","]
    if not names or any(not re.match(r"\\|[A-Za-z_]", word) for word in words if word != ","):
        fail(f"{path}:{line}: cannot parse the declaration {' '.join(words)}")
    return names, width


def bits(name, width):
    if width == (0, 0):
        return [name]
    low, high = sorted(width)
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def instance(words, path, line):
    def broken():
        fail(f"{path}:{line}: cannot parse the instance {' '.join(words[:6])}")

    if len(words) < 4 or not re.match(r"[A-Za-z_]", words[0]) or words[2] != "(" or words[-1] != ")":
        broken()
    master = words[0]
    name = plain(words[1])
    pins = {}
    index = 3
    end = len(words) - 1
    while index < end:
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or index + 2 >= end or words[index + 2] != "(":
            broken()
        pin = words[index + 1]
        depth = 0
        close = index + 2
        while close < end:
            if words[close] == "(":
                depth += 1
            elif words[close] == ")":
                depth -= 1
                if depth == 0:
                    break
            close += 1
        if depth != 0:
            broken()
        pins[pin] = connection(words[index + 3:close], broken)
        index = close + 1
    return master, name, pins


def connection(words, broken):
    if words[:1] == ["{"]:
        if words[-1] != "}":
            broken()
        parts = []
        part = []
        for word in words[1:-1]:
            if word == ",":
                parts.append(part)
                part = []
            else:
                part.append(word)
        parts.append(part)
        nets = []
        for part in parts:
            nets.extend(connection(part, broken))
        return nets
    if not words:
        return []
    if len(words) == 1 and re.match(r"\d+'", words[0]):
        return []
    if len(words) == 1 and re.match(r"\\|[A-Za-z_]", words[0]):
        return [plain(words[0])]
    if len(words) == 4 and words[1] == "[" and words[2].isdigit() and words[3] == "]":
        return [f"{plain(words[0])}[{words[2]}]"]
    broken()


# units of the registers, clock gates and macros by their hierarchical names
def unit_of(name, master, library):
    match = re.match(r"g_domain\[(\d+)\]\.u_domain\.(.+)", name)
    if match:
        domain = int(match.group(1))
        rest = match.group(2)
        first = rest.split(".", 1)[0]
        if "lgcp" in master:
            unit = "clock gates"
        elif first in ("u_sram_low", "u_sram_high"):
            unit = "SRAM pair"
        elif first in DOMAIN_UNITS:
            unit = first
        elif "." not in rest.split("$", 1)[0]:
            unit = "slice registers"
        else:
            return None
        if domain >= DOMAINS:
            return None
        return (domain, unit)
    # a clock gate outside the slices counts with the unit whose registers it holds
    first = name.split("$", 1)[0].split(".", 1)[0]
    if first in TOP_UNITS:
        return (None, first)
    return None


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ports, instances = read_netlist(path)
        self.names = list(instances)
        self.masters = []
        self.area = []
        self.state = []
        self.driver = {}
        self.sinks = {}
        self.lines = []
        for position, name in enumerate(self.names):
            master, pins, line = instances[name]
            if master not in library:
                fail(f"{path}:{line}: master {master} of {name} is not in the Liberty")
            cell = library[master]
            self.masters.append(master)
            self.area.append(cell["area"])
            self.state.append(cell["state"])
            self.lines.append(line)
            for pin, nets in pins.items():
                if pin in cell["outputs"]:
                    for net in nets:
                        if net in self.driver:
                            fail(f"{path}:{line}: net {net} has a second driver {name}")
                        self.driver[net] = position
                elif pin in cell["inputs"]:
                    for net in nets:
                        self.sinks.setdefault(net, []).append(position)
                else:
                    fail(f"{path}:{line}: pin {pin} of {master} has no direction in the Liberty")
        for port, direction in self.ports.items():
            if direction == "input":
                if port in self.driver:
                    fail(f"{path}: input port {port} is driven inside the block")
                self.driver[port] = None

        self.input_nets = [[] for _ in self.names]
        for net, sinks in self.sinks.items():
            for sink in sinks:
                self.input_nets[sink].append(net)
        self.fanout = [[] for _ in self.names]
        self.outputs = {}
        for position, name in enumerate(self.names):
            master, pins, _line = instances[name]
            nets = [net for pin, pin_nets in pins.items() if pin in library[master]["outputs"] for net in pin_nets]
            self.outputs[position] = nets
            self.fanout[position] = sorted({sink for net in nets for sink in self.sinks.get(net, [])})

    def combinational(self, position):
        return not self.state[position]

    # comb cells in an order where every cell comes after the comb cells that drive it
    def order(self):
        inputs = [0] * len(self.names)
        for position in range(len(self.names)):
            if self.combinational(position):
                for sink in self.fanout[position]:
                    if self.combinational(sink):
                        inputs[sink] += 1
        ready = [position for position in range(len(self.names)) if self.combinational(position) and inputs[position] == 0]
        ordered = []
        while ready:
            position = ready.pop()
            ordered.append(position)
            for sink in self.fanout[position]:
                if self.combinational(sink):
                    inputs[sink] -= 1
                    if inputs[sink] == 0:
                        ready.append(sink)
        total = sum(1 for position in range(len(self.names)) if self.combinational(position))
        if len(ordered) != total:
            stuck = next(self.names[position] for position in range(len(self.names))
                         if self.combinational(position) and inputs[position] > 0)
            fail(f"{self.path}: combinational loop through {stuck}")
        return ordered


def analyse(path, library):
    netlist = Netlist(path, library)
    names = netlist.names

    # endpoints: every state cell and output port bit
    endpoint_unit = []
    endpoint_of_cell = {}
    registers = {}
    for position, name in enumerate(names):
        if netlist.state[position]:
            unit = unit_of(name, netlist.masters[position], library)
            if unit is None:
                fail(f"{path}:{netlist.lines[position]}: register {name} belongs to no unit")
            endpoint_of_cell[position] = len(endpoint_unit)
            endpoint_unit.append(unit)
            count, area = registers.get(unit, (0, 0.0))
            registers[unit] = (count + 1, area + netlist.area[position])
    endpoint_of_port = {}
    for port, direction in netlist.ports.items():
        if direction == "output":
            endpoint_of_port[port] = len(endpoint_unit)
            endpoint_unit.append((None, "output ports"))
    for domain in range(DOMAINS):
        for unit in DOMAIN_UNITS:
            if (domain, unit) not in registers:
                fail(f"{path}: no register of {unit} in domain {domain}")
    for unit in TOP_UNITS[:-1]:
        if (None, unit) not in registers:
            fail(f"{path}: no register of {unit}")

    # registers, macros and ports that each comb cell reaches first, as a bit set
    order = netlist.order()
    reach = {}
    for position in reversed(order):
        mask = 0
        for sink in netlist.fanout[position]:
            if netlist.state[sink]:
                mask |= 1 << endpoint_of_cell[sink]
            else:
                mask |= reach[sink]
        for net in netlist.outputs[position]:
            if net in endpoint_of_port:
                mask |= 1 << endpoint_of_port[net]
        reach[position] = mask

    # domain units count over all eight slices, so a cell feeding every slice belongs to that unit
    unit_masks = {}
    for index, (_domain, unit) in enumerate(endpoint_unit):
        unit_masks[unit] = unit_masks.get(unit, 0) | 1 << index
    unit_masks = {unit: unit_masks[unit] for unit in ROW_ORDER if unit in unit_masks}

    logic = {}
    shared = 0
    ties = 0
    unreached = []
    for position in order:
        mask = reach[position]
        if mask == 0:
            unreached.append(position)
            continue
        counts = [(unit, (mask & unit_mask).bit_count()) for unit, unit_mask in unit_masks.items() if mask & unit_mask]
        most = max(count for _unit, count in counts)
        best = [unit for unit, count in counts if count == most]
        if len(counts) > 1:
            shared += 1
        if len(best) > 1:
            ties += 1
            unit = nearest(netlist, position, best, endpoint_of_cell, endpoint_of_port, endpoint_unit)
        else:
            unit = best[0]
        count, area = logic.get(unit, (0, 0.0))
        logic[unit] = (count + 1, area + netlist.area[position])
    for position in unreached:
        count, area = logic.get("unreached", (0, 0.0))
        logic["unreached"] = (count + 1, area + netlist.area[position])

    total = sum(count for count, _area in registers.values()) + sum(count for count, _area in logic.values())
    if total != len(names):
        fail(f"{path}: {total} cells counted in units but {len(names)} in the netlist")

    return {
        "cells": len(names),
        "area": sum(netlist.area),
        "registers": summed(registers),
        "logic": logic,
        "shared": shared,
        "ties": ties,
        "unreached": len(unreached),
        "ports": port_logic(netlist, order),
    }


def summed(per_domain):
    totals = {}
    for (_domain, unit), (count, area) in per_domain.items():
        total_count, total_area = totals.get(unit, (0, 0.0))
        totals[unit] = (total_count + count, total_area + area)
    return totals


# of the units tied for the most endpoints, the one reached through the fewest cells, then the first listed
def nearest(netlist, start, candidates, endpoint_of_cell, endpoint_of_port, endpoint_unit):
    level = [start]
    seen = {start}
    while level:
        found = set()
        following = []
        for position in level:
            for net in netlist.outputs[position]:
                if net in endpoint_of_port:
                    found.add(endpoint_unit[endpoint_of_port[net]][1])
            for sink in netlist.fanout[position]:
                if netlist.state[sink]:
                    found.add(endpoint_unit[endpoint_of_cell[sink]][1])
                elif sink not in seen:
                    seen.add(sink)
                    following.append(sink)
        hits = [unit for unit in candidates if unit in found]
        if hits:
            return hits[0]
        level = following
    return candidates[0]


# comb cells from each input port to the first register, and from the last register to each output port
def port_logic(netlist, order):
    groups = {}
    grouped = set()
    for label, direction, names in PORT_GROUPS:
        bits_of_group = [port for port, port_direction in netlist.ports.items()
                         if base_name(port) in names and port_direction == direction]
        if not bits_of_group:
            fail(f"{netlist.path}: no port of group {label}")
        grouped.update(bits_of_group)
        levels = {}
        if direction == "input":
            sources = set(bits_of_group)
            for position in order:
                reached = []
                for net in netlist.input_nets[position]:
                    if net in sources:
                        reached.append(0)
                    elif netlist.driver.get(net) in levels:
                        reached.append(levels[netlist.driver[net]])
                if reached:
                    levels[position] = 1 + max(reached)
        else:
            targets = set(bits_of_group)
            for position in reversed(order):
                following = [levels[sink] for sink in netlist.fanout[position] if sink in levels]
                if any(net in targets for net in netlist.outputs[position]):
                    following.append(0)
                if following:
                    levels[position] = 1 + max(following)
        groups[label] = {
            "bits": len(bits_of_group),
            "cells": set(levels),
            "area": sum(netlist.area[position] for position in levels),
            "levels": max(levels.values(), default=0),
        }
    left = sorted(set(netlist.ports) - grouped)
    if left:
        fail(f"{netlist.path}: ports in no group: {', '.join(left[:5])}")
    every = set().union(*(group["cells"] for group in groups.values()))
    groups["every port"] = {
        "bits": len(netlist.ports),
        "cells": every,
        "area": sum(netlist.area[position] for position in every),
        "levels": max(group["levels"] for group in groups.values()),
    }
    return groups


# per-unit rows: domain units summed over the eight slices
def unit_rows(result):
    rows = {}
    for kind in ("registers", "logic"):
        for unit, (count, area) in result[kind].items():
            copies = DOMAINS if unit in DOMAIN_UNITS else 1
            row = rows.setdefault(unit, {"copies": copies, "registers": 0, "register_area": 0.0, "logic": 0,
                                         "logic_area": 0.0})
            row[kind] += count
            row["register_area" if kind == "registers" else "logic_area"] += area
    return rows



def write_tables(results, rst_path, tsv_path):
    labels = list(results)
    rows = {label: unit_rows(result) for label, result in results.items()}
    units = [unit for unit in ROW_ORDER if any(unit in rows[label] for label in labels)]
    empty = {"copies": 0, "registers": 0, "register_area": 0.0, "logic": 0, "logic_area": 0.0}

    def row(label, unit):
        return rows[label].get(unit, empty)

    def copies(unit):
        return max(row(label, unit)["copies"] for label in labels)

    def totals(label):
        values = rows[label].values()
        return {key: sum(value[key] for value in values) for key in ("registers", "register_area", "logic", "logic_area")}

    paired = len(labels) == 2

    # tab-separated
    lines = []
    header = ["section", "row", "copies"]
    for label in labels:
        header += [f"{label} registers", f"{label} register area um2", f"{label} logic", f"{label} logic area um2",
                   f"{label} logic per copy"]
    if paired:
        header += ["difference registers", "difference logic", "difference logic area um2"]
    lines.append(header)
    for unit in units + ["total"]:
        fields = ["units", unit, str(copies(unit)) if unit != "total" else ""]
        for label in labels:
            values = totals(label) if unit == "total" else row(label, unit)
            per_copy = values["logic"] / copies(unit) if unit != "total" else values["logic"]
            fields += [str(values["registers"]), f"{values['register_area']:.1f}", str(values["logic"]),
                       f"{values['logic_area']:.1f}", f"{per_copy:.1f}"]
        if paired:
            first, second = (totals(label) if unit == "total" else row(label, unit) for label in labels)
            fields += [str(second["registers"] - first["registers"]), str(second["logic"] - first["logic"]),
                       f"{second['logic_area'] - first['logic_area']:.1f}"]
        lines.append(fields)
    port_header = ["section", "row", "port bits"]
    for label in labels:
        port_header += [f"{label} cells", f"{label} area um2", f"{label} levels"]
    if paired:
        port_header += ["difference cells", "difference area um2"]
    lines.append(port_header)
    for group in list(results[labels[0]]["ports"]):
        fields = ["ports", group, str(results[labels[0]]["ports"][group]["bits"])]
        for label in labels:
            values = results[label]["ports"][group]
            fields += [str(len(values["cells"])), f"{values['area']:.1f}", str(values["levels"])]
        if paired:
            first, second = (results[label]["ports"][group] for label in labels)
            fields += [str(len(second["cells"]) - len(first["cells"])), f"{second['area'] - first['area']:.1f}"]
        lines.append(fields)
    Path(tsv_path).write_text("".join("\t".join(fields) + "\n" for fields in lines))

    # restructured text
    def signed(value, digits=0):
        return f"{value:+.{digits}f}" if value else "0"

    def table(header, body):
        text = [".. list-table::", "   :header-rows: 1", ""]
        for cells in [header] + body:
            text.append(f"   * - {cells[0]}")
            text += [f"     - {cell}" for cell in cells[1:]]
        return text + [""]

    names = " and ".join(f"release {label}" for label in labels)
    text = [f"Cells per unit of {names}", "=" * len(f"Cells per unit of {names}"), ""]
    text.append("Every register, clock gate and macro belongs to the unit of its hierarchical name. "
                "A combinational cell, tie cells and buffers included, belongs to the unit whose registers, "
                "macros or output ports its output reaches first through combinational cells. "
                "A cell that reaches several units belongs to the one of which it reaches the most registers, "
                "macros and port bits, counted over all eight slices for a domain unit. "
                "A tie goes to the tied unit reached through the fewest cells, and then to the one listed first. "
                "Every unit is summed over its copies, and the per-slice average is given beside the domain units. "
                "Cells that reach nothing are listed as unreached. "
                "Areas are the Liberty's, in square micrometres.")
    text.append("")
    for label in labels:
        result = results[label]
        text.append(f"Release {label} has {result['cells']} cells of {result['area']:.1f} um2 in all "
                    f"(``{Path(result['path']).name}``). "
                    f"Of its combinational cells {result['shared']} reach more than one unit, "
                    f"{result['ties']} of them with a tie, and {result['unreached']} reach no register or port.")
        text.append("")
    header = ["unit", "copies"] + [f"registers {label}" for label in labels] + [f"logic {label}" for label in labels]
    if paired:
        header.append("difference")
    header += [f"logic area {label}" for label in labels]
    if paired:
        header.append("difference")
    header += [f"logic per copy {label}" for label in labels]
    body = []
    for unit in units + ["total"]:
        values = [totals(label) if unit == "total" else row(label, unit) for label in labels]
        unit_copies = copies(unit) if unit != "total" else 1
        cells = [unit if unit == "total" or " " in unit else f"``{unit}``", str(unit_copies) if unit != "total" else ""]
        cells += [str(value["registers"]) for value in values]
        cells += [str(value["logic"]) for value in values]
        if paired:
            cells.append(signed(values[1]["logic"] - values[0]["logic"]))
        cells += [f"{value['logic_area']:.1f}" for value in values]
        if paired:
            cells.append(signed(values[1]["logic_area"] - values[0]["logic_area"], 1))
        cells += [f"{value['logic'] / unit_copies:.1f}" if unit_copies > 1 else "" for value in values]
        body.append(cells)
    text += table(header, body)

    text += ["Port logic", "----------", ""]
    text.append("The port logic of an input is every combinational cell on a path from the input to the first "
                "register or macro, and that of an output every combinational cell on a path from the last register "
                "or macro to the output. Levels is the longest chain of such cells. A cell on the paths of several "
                "groups is counted in each, and once in the last row.")
    text.append("")
    header = ["ports", "bits"] + [f"cells {label}" for label in labels]
    if paired:
        header.append("difference")
    header += [f"area {label}" for label in labels]
    if paired:
        header.append("difference")
    header += [f"levels {label}" for label in labels]
    body = []
    for group in results[labels[0]]["ports"]:
        values = [results[label]["ports"][group] for label in labels]
        cells = [group, str(values[0]["bits"])]
        cells += [str(len(value["cells"])) for value in values]
        if paired:
            cells.append(signed(len(values[1]["cells"]) - len(values[0]["cells"])))
        cells += [f"{value['area']:.1f}" for value in values]
        if paired:
            cells.append(signed(values[1]["area"] - values[0]["area"], 1))
        cells += [str(value["levels"]) for value in values]
        body.append(cells)
    text += table(header, body)
    Path(rst_path).write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="LABEL=PATH")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--tsv", required=True)
    arguments = parser.parse_args()
    if len(arguments.netlist) > 2:
        parser.error("one or two netlists")

    try:
        library = read_liberty(arguments.liberty)
        results = {}
        for item in arguments.netlist:
            label, separator, path = item.partition("=")
            if not separator or not label or not path:
                fail(f"netlist argument {item} is not LABEL=PATH")
            results[label] = analyse(path, library)
            results[label]["path"] = path
        for path in (arguments.rst, arguments.tsv):
            Path(path).parent.mkdir(parents=True, exist_ok=True)
        write_tables(results, arguments.rst, arguments.tsv)
    except Failure as error:
        print(f"unit_cells: FAIL {error}")
        sys.exit(1)

    for label, result in results.items():
        logic = sum(count for count, _area in result["logic"].values())
        registers = sum(count for count, _area in result["registers"].values())
        print(f"unit_cells: release {label}: {result['cells']} cells, {registers} registers, clock gates and "
              f"macros, {logic} combinational, {result['shared']} shared, {result['ties']} ties, "
              f"{result['unreached']} unreached")
    print(f"unit_cells: PASS, tables in {arguments.rst} and {arguments.tsv}")


if __name__ == "__main__":
    main()
