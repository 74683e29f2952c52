#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

PATTERN_BITS = 4096


def fail(message):
    print(f"eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


# liberty: pin directions and functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        for line in Path(path).read_text().splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', stripped)
            if match and cell is None:
                cell = {"inputs": [], "outputs": {}, "state": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', stripped)
                if match and pin is None:
                    pin = {"name": match.group(1), "direction": None, "function": None}
                    pin_depth = depth
                elif re.match(r'(ff|latch|statetable|ff_bank|latch_bank)\s*\(', stripped):
                    cell["state"] = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?\s*;', stripped)
                    if match and depth == pin_depth + 1:
                        pin["direction"] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"\s*;', stripped)
                    if match and depth == pin_depth + 1:
                        pin["function"] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                if pin["direction"] == "input":
                    cell["inputs"].append(pin["name"])
                elif pin["direction"] in ("output", "inout"):
                    cell["outputs"][pin["name"]] = pin["function"]
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    for cell in cells.values():
        if any(function is None or re.search(r"\bI?QN?\b", function) for function in cell["outputs"].values()):
            cell["state"] = True
    return cells


# macros from their abstracts: every pin with its direction, each macro holding state
def read_macro_lef(paths):
    cells = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"inputs": [], "outputs": {}, "state": True}
                cells[words[1]] = macro
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                if words[1] == "INPUT":
                    macro["inputs"].append(pin)
                else:
                    macro["outputs"][pin] = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not cells:
        fail("no macro read from the abstracts")
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - set(inputs)
    if unknown:
        fail(f"function {text} names {sorted(unknown)} outside the cell's inputs")
    return compile(expression, text, "eval")


# flat structural netlist: ports and instances with named pin connections
def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"\bassign\b", text):
        fail(f"{path} holds assign statements, which this reader does not take")
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    instances = {}
    for cell, name, body in re.findall(rf"^\s*([A-Za-z_]\w*)\s+({identifier})\s*\((.*?)\);", text, flags=re.S | re.M):
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            connection = connection.strip()
            if not connection:
                continue
            if connection.startswith("{"):
                nets = [plain(net) for net in connection.strip("{} ").split(",")]
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
            elif re.fullmatch(rf"{identifier}(?:\s*\[\d+\])?", connection):
                pins[pin] = plain(connection)
            else:
                fail(f"{path}: instance {name} has a connection that this reader does not take: {connection}")
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"no instance read from {path}")
    return ports, instances


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


class Design:
    def __init__(self, path, library):
        self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in library:
                fail(f"{path}: cell {cell} of {name} is not in the Liberty files")
            for pin, net in pins.items():
                if pin in library[cell]["outputs"]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.values = {}

    def boundary(self, name):
        cell = self.instances[name][0]
        return self.library[cell]["state"]

    # endpoints: every input of a register, latch, clock gate or macro, and every output port
    def endpoints(self):
        found = {}
        for name, (cell, pins) in self.instances.items():
            if self.boundary(name):
                for pin in self.library[cell]["inputs"]:
                    if pin in pins:
                        found[f"{name}/{pin}"] = pins[pin]
        for port, direction in self.ports.items():
            if direction == "output":
                found[port] = port
        return found

    # a leaf is an input port or an output of a state-holding cell
    def leaf(self, net):
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("port", net)
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.boundary(name):
            return ("register", name, pin)
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = pattern(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            waiting = [pins[input_pin] for input_pin in self.library[cell]["inputs"]
                       if pins.get(input_pin) is not None and pins[input_pin] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.library[cell]["outputs"][pin]
            names = {input_pin: self.values[pins[input_pin]] for input_pin in self.library[cell]["inputs"]
                     if input_pin in pins}
            if set(names) != set(self.library[cell]["inputs"]):
                fail(f"{name} ({cell}) has an open input")
            mask = (1 << PATTERN_BITS) - 1
            self.values[current] = eval(compile_function(function, names), {}, dict(names)) & mask
            stack.pop()
        return self.values[net]

    def cone(self, net):
        gates = []
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in seen:
                continue
            seen.add(name)
            gates.append(name)
            cell, pins = self.instances[name]
            stack.extend(pins[input_pin] for input_pin in self.library[cell]["inputs"] if input_pin in pins)
        return gates


def pattern(leaf):
    seed = hashlib.sha256(repr(leaf).encode()).digest()
    bits = bytearray()
    counter = 0
    while len(bits) * 8 < PATTERN_BITS:
        bits += hashlib.sha256(seed + counter.to_bytes(4, "big")).digest()
        counter += 1
    return int.from_bytes(bits[:PATTERN_BITS // 8], "big")


def main():
    parser = argparse.ArgumentParser(description="find the registers whose next state differs between two "
                                     "netlists, and write the new netlist's fan-in cones of them")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    library.update(read_macro_lef(args.macro_lef))
    before = Design(args.before, library)
    after = Design(args.after, library)

    # both netlists must hold the same registers, macros and ports, since only cones are copied
    stateful_before = {name for name in before.instances if before.boundary(name)}
    stateful_after = {name for name in after.instances if after.boundary(name)}
    if stateful_before != stateful_after:
        fail(f"registers differ: only before {sorted(stateful_before - stateful_after)[:5]}, "
             f"only after {sorted(stateful_after - stateful_before)[:5]}")
    if before.ports != after.ports:
        fail("the ports differ")

    endpoints_before = before.endpoints()
    endpoints_after = after.endpoints()
    if set(endpoints_before) != set(endpoints_after):
        fail("the register and macro pins differ")

    # random patterns on the leaves, the same pattern for the same leaf in both netlists
    changed = []
    for endpoint in sorted(endpoints_after):
        if before.value(endpoints_before[endpoint]) != after.value(endpoints_after[endpoint]):
            changed.append(endpoint)
    if not changed:
        fail("no register's next state differs, so there is nothing to patch")
    for endpoint in changed:
        if "/" not in endpoint:
            fail(f"output port {endpoint} changed, which this script does not patch")

    lines = []
    gates_written = set()
    for endpoint in changed:
        instance, pin = endpoint.rsplit("/", 1)
        net = endpoints_after[endpoint]
        lines.append(f"endpoint\t{instance}\t{pin}\t{reference(after, net)}")
        for name in after.cone(net):
            if name in gates_written:
                continue
            gates_written.add(name)
            cell, pins = after.instances[name]
            lines.append(f"gate\t{name}\t{cell}")
            for connection_pin, connection_net in sorted(pins.items()):
                lines.append(f"pin\t{name}\t{connection_pin}\t{reference(after, connection_net)}")

    Path(args.out).write_text("".join(line + "\n" for line in lines))
    print(f"changed registers: {len(changed)}")
    for endpoint in changed:
        print(f"  {endpoint}")
    print(f"cone gates: {len(gates_written)}")


def reference(design, net):
    leaf = design.leaf(net)
    if leaf is None:
        return f"cone\t{net}"
    if leaf[0] == "port":
        return f"port\t{net}"
    return f"register\t{leaf[1]}\t{leaf[2]}"


if __name__ == "__main__":
    main()
