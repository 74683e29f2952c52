#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import read_liberty, read_macro_lef, read_netlist  # noqa: E402

SPARE_KINDS = ("flop", "inv", "nand2", "nor2", "xor2", "mux2", "a21oi", "o21ai", "buf")
BUFFER_MASTERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
CUT_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4"),
              "Via4": ("Metal4", "Metal5"), "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}


def fail(message):
    print(f"eco_spares: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# netlist with values by random patterns; a constant cell gives all zeros or all ones
class Logic:
    def __init__(self, ports, instances, library, bits):
        self.ports = ports
        self.instances = instances
        self.library = library
        self.mask = (1 << bits) - 1
        self.bits = bits
        self.driver = {}
        for name, (cell, pins) in instances.items():
            if cell not in library:
                fail(f"cell {cell} of {name} is not in the Liberty files")
            for pin, net in pins.items():
                if pin in library[cell]["outputs"]:
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.values = {}

    def boundary(self, name):
        return self.library[self.instances[name][0]]["state"]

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

    def leaf(self, net):
        if net not in self.driver:
            if self.ports.get(net) == "input":
                return ("port", net)
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.boundary(name):
            return ("register", name, pin)
        return None

    def pattern(self, leaf):
        seed = hashlib.sha256(repr(leaf).encode()).digest()
        data = bytearray()
        counter = 0
        while len(data) * 8 < self.bits:
            data += hashlib.sha256(seed + counter.to_bytes(4, "big")).digest()
            counter += 1
        return int.from_bytes(data[:self.bits // 8], "big")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = self.pattern(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            inputs = self.library[cell]["inputs"]
            waiting = [pins[input_pin] for input_pin in inputs if pins.get(input_pin) is not None
                       and pins[input_pin] not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.library[cell]["outputs"][pin].strip()
            if function in ("0", "1"):
                self.values[current] = 0 if function == "0" else self.mask
                stack.pop()
                continue
            if any(input_pin not in pins for input_pin in inputs):
                fail(f"{name} ({cell}) has an open input")
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
            names = {input_pin: self.values[pins[input_pin]] for input_pin in inputs}
            names.update(MASK=self.mask, ZERO=0)
            self.values[current] = eval(expression, {}, names) & self.mask
            stack.pop()
        return self.values[net]

    def cone(self, net):
        gates = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in gates:
                continue
            gates.add(name)
            cell, pins = self.instances[name]
            stack.extend(pins[pin] for pin in self.library[cell]["inputs"] if pin in pins)
        return gates


def changed_endpoints(before, after):
    endpoints_before = before.endpoints()
    endpoints_after = after.endpoints()
    if set(endpoints_before) != set(endpoints_after):
        fail("the register and macro pins differ")
    return [endpoint for endpoint in sorted(endpoints_after)
            if before.value(endpoints_before[endpoint]) != after.value(endpoints_after[endpoint])]


# the patch: gates with their pins' sources, the rewired pin and the moved revision bit
def read_patch(path):
    gates = {}
    rewires = []
    reties = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if fields[0] == "gate" and len(fields) >= 4:
            name, kind = fields[1], fields[2]
            if kind not in SPARE_KINDS:
                fail(f"{path}:{number}: no spare of kind {kind}")
            pins = {}
            for item in fields[3:]:
                pin, _, source = item.partition("=")
                if not source:
                    fail(f"{path}:{number}: cannot read {item}")
                pins[pin] = source
            if name in gates:
                fail(f"{path}:{number}: gate {name} is given twice")
            gates[name] = {"kind": kind, "pins": pins}
        elif fields[0] == "rewire" and len(fields) == 3:
            instance, _, pin = fields[1].rpartition("/")
            rewires.append((instance, pin, fields[2]))
        elif fields[0] == "retie" and len(fields) == 3 and fields[2] in ("high", "low"):
            reties.append((fields[1], fields[2]))
        else:
            fail(f"{path}:{number}: cannot read: {line}")
    if not gates or not rewires:
        fail(f"{path} holds no gate or no rewired pin")
    for name, gate in gates.items():
        for source in gate["pins"].values():
            kind, _, reference = source.partition(":")
            if kind == "gate" and reference not in gates:
                fail(f"gate {name} reads {reference}, which the patch does not define")
            if kind not in ("gate", "q", "old", "tie") or (kind != "tie" and not reference):
                fail(f"gate {name} has a source that cannot be read: {source}")
    return gates, rewires, reties


def spare_pins(library, master):
    cell = library[master]
    outputs = list(cell["outputs"])
    if len(outputs) != 1:
        fail(f"spare master {master} has {len(outputs)} outputs")
    return cell["inputs"], outputs[0]


# apply the patch to a netlist: each gate becomes a cell of its spare's master
def patched_logic(ports, instances, library, gates, rewires, reties, masters, bits):
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}

    def source_net(source, gate_name):
        kind, _, reference = source.partition(":")
        if kind == "gate":
            return f"eco_patch_{reference}"
        if kind == "q":
            if reference not in instances:
                fail(f"register {reference} is not in the netlist")
            net = instances[reference][1].get("Q")
            if net is None:
                fail(f"register {reference} has no Q")
            return net
        if kind == "old":
            instance, _, pin = reference.rpartition("/")
            if instance not in instances or pin not in instances[instance][1]:
                fail(f"{reference} is not in the netlist")
            return original[instance][1][pin]
        return "eco_patch_tie_low"

    original = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}
    instances["eco_patch_tie"] = ("sg13g2_tielo", {"L_LO": "eco_patch_tie_low"})
    for name, gate in gates.items():
        master = masters[gate["kind"]]
        inputs, output = spare_pins(library, master)
        pins = {output: f"eco_patch_{name}"}
        for pin in inputs:
            pins[pin] = source_net(gate["pins"].get(pin, "tie"), name)
        unknown = set(gate["pins"]) - set(inputs)
        if unknown:
            fail(f"gate {name} names pins {sorted(unknown)} that {master} lacks")
        instances[f"eco_patch_{name}"] = (master, pins)
    for instance, pin, source in rewires:
        if instance not in instances or pin not in instances[instance][1]:
            fail(f"rewired pin {instance}/{pin} is not in the netlist")
        instances[instance][1][pin] = source_net(source, None)
    for prefix, level in reties:
        high, low = f"{prefix}.u_high", f"{prefix}.u_low"
        if high not in instances or low not in instances:
            fail(f"revision bit {prefix} has no tie pair")
        high_net, low_net = instances[high][1]["L_HI"], instances[low][1]["L_LO"]
        instances[high][1]["L_HI"], instances[low][1]["L_LO"] = (low_net, high_net) if level == "high" else (high_net, low_net)
    return Logic(ports, instances, library, bits)


# placement and routing of release 1.3, from its DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", section):
        components[unescape(match.group(1))] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    nets = {}
    pin_net = {}
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for block in re.split(r"\n\s*-\s+", section)[1:]:
        head, _, routing = block.partition("+ ROUTED")
        name = unescape(head.split()[0])
        pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layers = set()
        tokens = re.findall(r"\(|\)|[^\s()]+", routing)
        for index, token in enumerate(tokens):
            if index == 0 or tokens[index - 1] == "NEW":
                layers.add(token)
            elif tokens[index - 1] == ")" and token not in ("NEW", "RECT", "(", ")", ";", "+", "MASK", "VIRTUAL"):
                layers.add(token)
        nets[name] = {"pins": pins, "layers": layers}
        for pin in pins:
            pin_net[pin] = name
    if not components or not nets:
        fail(f"{path} has no components or nets")
    return components, nets, pin_net


def via_layers(name, known):
    for cut in CUT_LAYERS:
        if name.startswith(cut + "_") or name == cut:
            return {cut, *CUT_LAYERS[cut]}
    if name in known:
        return {name}
    return None


def main():
    parser = argparse.ArgumentParser(description="compare the changed registers' fan-in cones of two netlists, "
                                     "check a netlist patch against the new netlist, and map its gates onto spare cells")
    parser.add_argument("--before", required=True, help="netlist of the start")
    parser.add_argument("--after", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout of the start")
    parser.add_argument("--layers", nargs="+", required=True, help="layers that the touched nets' wires may use")
    parser.add_argument("--pattern-bits", type=int, default=1 << 16)
    parser.add_argument("--edits", required=True, help="edits for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    library.update(read_macro_lef(args.macro_lef))
    ports_before, instances_before = read_netlist(args.before)
    ports_after, instances_after = read_netlist(args.after)
    if ports_before != ports_after:
        fail("the ports differ")
    before = Logic(ports_before, instances_before, library, args.pattern_bits)
    after = Logic(ports_after, instances_after, library, args.pattern_bits)
    registers_before = {name for name in instances_before if before.boundary(name)}
    registers_after = {name for name in instances_after if after.boundary(name)}
    if registers_before != registers_after:
        fail(f"registers differ: only before {sorted(registers_before - registers_after)[:5]}, "
             f"only after {sorted(registers_after - registers_before)[:5]}")

    # cone comparison
    changed = changed_endpoints(before, after)
    if not changed:
        fail("no register's next state differs, so there is nothing to patch")
    cones = []
    endpoints_before = before.endpoints()
    endpoints_after = after.endpoints()
    for endpoint in changed:
        gates_before = before.cone(endpoints_before[endpoint])
        gates_after = after.cone(endpoints_after[endpoint])
        leaves_before = {before.leaf(net) for name in gates_before for net in instances_before[name][1].values()} - {None}
        leaves_after = {after.leaf(net) for name in gates_after for net in instances_after[name][1].values()} - {None}
        cones.append((endpoint, len(gates_before), len(gates_after),
                      sorted(leaf[1] for leaf in leaves_after - leaves_before),
                      sorted(leaf[1] for leaf in leaves_before - leaves_after)))

    # the patch on the start's netlist must give the new netlist's next state at every endpoint
    gates, rewires, reties = read_patch(args.patch)
    components, nets, pin_net = read_def(args.def_file)
    masters = {}
    spares = {}
    for name, (master, x, y) in components.items():
        match = re.fullmatch(r"spare_c(\d+)_(\w+)", name)
        if match and match.group(2) in SPARE_KINDS:
            masters.setdefault(match.group(2), master)
            if masters[match.group(2)] != master:
                fail(f"spares of kind {match.group(2)} have two masters")
            spares[name] = (match.group(2), int(match.group(1)), x, y)
    for gate in gates.values():
        if gate["kind"] not in masters:
            fail(f"the layout has no spare of kind {gate['kind']}")
    patched = patched_logic(ports_before, instances_before, library, gates, rewires, reties, masters, args.pattern_bits)
    endpoints_patched = patched.endpoints()
    mismatched = [endpoint for endpoint in sorted(endpoints_after)
                  if patched.value(endpoints_patched[endpoint]) != after.value(endpoints_after[endpoint])]
    if mismatched:
        fail(f"the patched netlist differs from the new one at {len(mismatched)} endpoints, the first: {mismatched[:5]}")
    unchanged_by_patch = [endpoint for endpoint in changed
                          if patched.value(endpoints_patched[endpoint]) == before.value(endpoints_before[endpoint])]
    if unchanged_by_patch:
        fail(f"the patch leaves {unchanged_by_patch[:5]} as they were")

    # taps on the routed layout: a net whose wires stay on the allowed layers, or a buffered copy
    allowed = set(args.layers)
    known_layers = allowed | set(CUT_LAYERS) | {layer for pair in CUT_LAYERS.values() for layer in pair}

    def net_layers(net):
        layers = set()
        for item in nets[net]["layers"]:
            found = via_layers(item, known_layers)
            if found is None:
                fail(f"net {net} holds a via or layer {item} that cannot be read")
            layers |= found
        return layers

    def reroutable(net):
        return net_layers(net) <= allowed

    def tap(register):
        net = pin_net.get((register, "Q"))
        if net is None:
            fail(f"register {register} has no Q net in the layout")
        searched = [net]
        while searched:
            current = searched.pop(0)
            if reroutable(current):
                return current
            for instance, pin in nets[current]["pins"]:
                master = components.get(instance, (None,))[0]
                if master and BUFFER_MASTERS.match(master) and pin == "A":
                    output = pin_net.get((instance, "X"))
                    if output:
                        searched.append(output)
        fail(f"register {register}: its output and every buffered copy reach above {sorted(allowed)}")

    def layout_source(source):
        kind, _, reference = source.partition(":")
        if kind == "gate":
            return ("new", f"eco14_{reference}")
        if kind == "q":
            return ("net", tap(reference))
        if kind == "old":
            instance, _, pin = reference.rpartition("/")
            net = pin_net.get((instance, pin))
            if net is None:
                fail(f"{reference} has no net in the layout")
            return ("net", net)
        return ("tie", None)

    # pins of each net after the patch, for the wire estimate
    def position(instance):
        if instance not in components:
            fail(f"instance {instance} is not in the layout")
        return components[instance][1:]

    gate_sources = {name: {pin: layout_source(source) for pin, source in gate["pins"].items()} for name, gate in gates.items()}
    rewire_sources = [(instance, pin, layout_source(source)) for instance, pin, source in rewires]
    for instance, pin, _ in rewire_sources:
        if (instance, pin) not in pin_net:
            fail(f"rewired pin {instance}/{pin} has no net in the layout")

    def net_points(assignment):
        points = {}
        moved = {(instance, pin) for instance, pin, _ in rewire_sources}
        for name, sources in gate_sources.items():
            points.setdefault(f"eco14_{name}", []).append(assignment[name])
            for pin, (kind, net) in sources.items():
                if kind == "new":
                    points.setdefault(net, []).append(assignment[name])
                elif kind == "net":
                    points.setdefault(net, None)
        for instance, pin, (kind, net) in rewire_sources:
            points.setdefault(net, []).append(position(instance))
        for name in list(points):
            if points[name] is None:
                points[name] = [position(instance) for instance, pin in nets[name]["pins"] if (instance, pin) not in moved]
                for gate_name, sources in gate_sources.items():
                    points[name] += [assignment[gate_name] for kind, net in sources.values() if kind == "net" and net == name]
        return points

    def length(points):
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # coordinate descent over the free spares of each kind, from the nearest to the fixed pins
    candidates = {kind: [name for name, spare in spares.items() if spare[0] == kind] for kind in masters}
    choice = {}
    fixed = {}
    for name, sources in gate_sources.items():
        anchors = []
        for kind, net in sources.values():
            if kind == "net":
                anchors += [position(instance) for instance, _ in nets[net]["pins"]]
        for instance, pin, (kind, net) in rewire_sources:
            if net == f"eco14_{name}":
                anchors.append(position(instance))
        fixed[name] = anchors
    order = list(gates)
    centre = None
    for name in order:
        anchors = fixed[name] or ([centre] if centre else [])
        if not anchors:
            anchors = [(sum(p[0] for p in fixed_list) / len(fixed_list), sum(p[1] for p in fixed_list) / len(fixed_list))
                       for fixed_list in [sum(fixed.values(), [])]]
        target = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
        taken = set(choice.values())
        free = [spare for spare in candidates[gates[name]["kind"]] if spare not in taken]
        if not free:
            fail(f"no free spare of kind {gates[name]['kind']} for {name}")
        choice[name] = min(free, key=lambda spare: abs(spares[spare][2] - target[0]) + abs(spares[spare][3] - target[1]))
        centre = spares[choice[name]][2:]

    # squared lengths, so that repeaters share a long way evenly
    def total(choice):
        assignment = {name: spares[spare][2:] for name, spare in choice.items()}
        return sum(length(points) ** 2 for points in net_points(assignment).values() if len(points) > 1)

    best = total(choice)
    for _ in range(20):
        improved = False
        for name in order:
            taken = {spare for other, spare in choice.items() if other != name}
            for spare in candidates[gates[name]["kind"]]:
                if spare in taken or spare == choice[name]:
                    continue
                trial = dict(choice)
                trial[name] = spare
                cost = total(trial)
                if cost < best - 1e-6:
                    best, choice, improved = cost, trial, True
        if not improved:
            break

    # every touched net must be reroutable on the allowed layers
    assignment = {name: spares[spare][2:] for name, spare in choice.items()}
    points = net_points(assignment)
    edits = []
    touched_old = set()
    for name, spare in choice.items():
        master = masters[gates[name]["kind"]]
        inputs, output = spare_pins(library, master)
        edits.append(f"spare\t{name}\t{spare}\t{master}")
        edits.append(f"connect\t{spare}\t{output}\tnew\teco14_{name}")
        touched_old.add(pin_net.get((spare, output)))
        for pin in inputs:
            kind, net = gate_sources[name].get(pin, ("tie", None))
            if kind == "tie":
                continue
            tie_net = pin_net.get((spare, pin))
            if tie_net is None:
                fail(f"spare input {spare}/{pin} is on no tie net")
            touched_old.add(tie_net)
            edits.append(f"connect\t{spare}\t{pin}\t{'new' if kind == 'new' else 'net'}\t{net}")
            if kind == "net":
                touched_old.add(net)
    for instance, pin, (kind, net) in rewire_sources:
        touched_old.add(pin_net[(instance, pin)])
        edits.append(f"connect\t{instance}\t{pin}\t{'new' if kind == 'new' else 'net'}\t{net}")
    for prefix, level in reties:
        high, low = f"{prefix}.u_high", f"{prefix}.u_low"
        high_net, low_net = pin_net.get((high, "L_HI")), pin_net.get((low, "L_LO"))
        if high_net is None or low_net is None:
            fail(f"revision bit {prefix} has a tie cell without a net in the layout")
        if level == "high":
            edits.append(f"connect\t{high}\tL_HI\tnet\t{low_net}")
            edits.append(f"connect\t{low}\tL_LO\tnet\t{high_net}")
        touched_old |= {high_net, low_net}
    touched_old.discard(None)
    for net in sorted(touched_old):
        if not reroutable(net):
            fail(f"net {net} gains or loses a pin but its wires reach {sorted(net_layers(net) - allowed)}")
    Path(args.edits).write_text("".join(line + "\n" for line in edits))

    # report
    lines = ["Cone comparison", "", f"{len(changed)} registers' next states differ between the netlists "
             f"({args.pattern_bits} random patterns on the leaves).", "",
             ".. list-table::", "   :header-rows: 1", "", "   * - endpoint", "     - gates before", "     - gates after",
             "     - leaves added", "     - leaves removed"]
    for endpoint, count_before, count_after, added, removed in cones:
        lines += [f"   * - ``{endpoint}``", f"     - {count_before}", f"     - {count_after}",
                  f"     - {', '.join(f'``{leaf}``' for leaf in added) or 'none'}",
                  f"     - {', '.join(f'``{leaf}``' for leaf in removed) or 'none'}"]
    lines += ["", "Spares", "", ".. list-table::", "   :header-rows: 1", "", "   * - gate", "     - spare", "     - cluster",
              "     - place (um)"]
    for name, spare in choice.items():
        kind, cluster, x, y = spares[spare]
        lines += [f"   * - ``{name}``", f"     - ``{spare}``", f"     - {cluster}", f"     - ({x:.1f}, {y:.1f})"]
    lines += ["", "Nets", "", ".. list-table::", "   :header-rows: 1", "", "   * - net", "     - pins",
              "     - half perimeter (um)"]
    for net, net_points_list in sorted(points.items()):
        lines += [f"   * - ``{net}``", f"     - {len(net_points_list)}", f"     - {length(net_points_list):.1f}"]
    lines += ["", f"The patch gives the new netlist's next state at all {len(endpoints_after)} endpoints, "
              f"and {len(touched_old)} nets of the start gain or lose a pin, each routed only on "
              f"{', '.join(sorted(allowed))}."]
    Path(args.report).write_text("\n".join(lines) + "\n")

    print(f"changed registers: {len(changed)}")
    for endpoint, count_before, count_after, added, removed in cones:
        print(f"  {endpoint}: {count_before} -> {count_after} gates, leaves added {added}, removed {removed}")
    for name, spare in choice.items():
        print(f"  {name}: {spare}")
    print(f"estimated wire (half perimeters) {sum(length(p) for p in points.values() if len(p) > 1):.1f} um")
    print(f"eco_spares: PASS the patch equals the new netlist at {len(endpoints_after)} endpoints")


if __name__ == "__main__":
    main()
