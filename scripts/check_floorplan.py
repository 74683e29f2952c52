#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ("outline", "utilization", "keepouts", "pins", "macros", "layers", "scan", "chains", "ports", "macro_places")
TEST_PORTS = re.compile(r"^(tck|tms|tdi|tdo|trst_n|test_mode|scan_en|scan_in|scan_out)\b")
CHAINS = 16
# cells that a chain link may pass through: buffers and hold delay cells
LINK_CELLS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
# tmu_sync and tmu_reset_sync name their first flip-flop first_stage
FIRST_STAGE = re.compile(r"\.first_stage\$")
# flip-flops, latches and clock gates end a walk from a port
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)")
INTERFACES = (
    ("match", re.compile(r"^match_"), "match_register_distance"),
    ("edge", re.compile(r"^edge_"), "edge_register_distance"),
    ("vector", re.compile(r"^vec_"), "vector_register_distance"),
    ("status", re.compile(r"^status_"), "status_register_distance"),
)


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return outputs


def read_pin_centres(paths):
    centres = {}
    for path in paths:
        macro = pin = None
        boxes = []
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                centres[macro] = {}
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                boxes = []
            elif macro and pin and len(words) >= 5 and words[0] == "RECT":
                boxes.append([float(value) for value in words[1:5]])
            elif macro and pin and words[:2] == ["END", pin]:
                if boxes:
                    centres[macro][pin] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                                           (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
                pin = None
    return centres


def sections(path):
    """Split a DEF into its header lines and named sections of statements."""
    header = []
    found = {}
    current = None
    statement = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                current = words[0]
                found[current] = []
            else:
                header.append(line)
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            found[current].append(" ".join(statement))
            statement = []
    return header, found


class Design:
    def __init__(self, path, sizes):
        header, found = sections(path)
        self.path = path
        self.dbu = 1000.0
        self.rows = []
        self.tracks = []
        for line in header:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.dbu = float(words[3])
        for line in header:
            words = line.split()
            if words[0] == "DIEAREA":
                numbers = [float(value) / self.dbu for value in re.findall(r"-?\d+", line)]
                self.die = tuple(numbers[:4])
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                height = sizes[words[2]][1] if words[2] in sizes else 3.78
                self.rows.append((x / self.dbu, y / self.dbu, (x + count * step) / self.dbu, y / self.dbu + height))
            elif words[0] == "TRACKS":
                self.tracks.append(words[-2])
        self.components = {}
        for statement in found.get("COMPONENTS", []):
            match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                match = re.match(r"- (\S+) (\S+)", statement)
                self.components[match.group(1).replace("\\", "")] = (match.group(2), None, None)
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            x, y = float(match.group(4)) / self.dbu, float(match.group(5)) / self.dbu
            width, height = sizes.get(master, (0.0, 0.0))
            if match.group(6) in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.components[name] = (master, (x, y, x + width, y + height), match.group(6))
        self.pins = {}
        self.directions = {}
        self.pin_layers = set()
        for statement in found.get("PINS", []):
            name = statement.split()[1].replace("\\", "")
            direction = re.search(r"\+ DIRECTION (\S+)", statement)
            if direction:
                self.directions[name] = direction.group(1)
            self.pin_layers.update(re.findall(r"\+ LAYER (\S+)", statement))
            placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if placed and "+ SPECIAL" not in statement:
                self.pins[name] = (float(placed.group(2)) / self.dbu, float(placed.group(3)) / self.dbu)
        self.blockages = []
        for statement in found.get("BLOCKAGES", []):
            if statement.startswith("- PLACEMENT"):
                numbers = [float(value) / self.dbu for value in re.findall(r"-?\d+", statement)]
                self.blockages.append(tuple(numbers[:4]))
        self.supply_layers = set()
        for statement in found.get("SPECIALNETS", []):
            self.supply_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
        self.signal_layers = set()
        self.nets = {}
        for statement in found.get("NETS", []):
            self.signal_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))
            connections = statement.split(" + ")[0]
            self.nets[statement.split()[1]] = [(instance.replace("\\", ""), pin)
                                               for instance, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
        self.net_of = {}
        self.pins_of = {}
        for net, connections in self.nets.items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net
                self.pins_of.setdefault(instance, []).append((pin, net))

    @property
    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def macros(self):
        return {name: value for name, value in self.components.items() if value[0].startswith("RM_IHPSG13")}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


class Check:
    def __init__(self, groups):
        self.groups = groups
        self.failed = 0

    def report(self, group, passed, text):
        if group not in self.groups:
            return
        print(f"{'pass' if passed else 'FAIL'} {group}: {text}")
        if not passed:
            self.failed += 1


def check_outline(check, settings, design):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    target = (float(settings["die_width"]), float(settings["die_height"]))
    check.report("outline", abs(width - target[0]) < 0.005 and abs(height - target[1]) < 0.005,
                 f"die {width:.2f} x {height:.2f} um, ratio {width / height:.4f}, fixed outline {target[0]} x {target[1]} um")
    check.report("outline", abs(width / height / 1.5 - 1) <= 0.005,
                 f"ratio {width / height:.4f}, 3:2 to within 0.5%")


def check_utilization(check, settings, design, sizes):
    core = design.core
    area = sum(sizes[master][0] * sizes[master][1] for master, _, _ in design.components.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(settings["planned_utilization"])
    check.report("utilization", abs(area / core_area - target) <= 0.01,
                 f"{area / core_area:.4f} of the core at the start of placement, target {target}")


def check_macro_places(check, placed, reference):
    macros = placed.macros()
    expected = reference.macros()
    if not expected:
        check.report("macro_places", False, "the reference layout holds no macro")
        return
    for name in sorted(set(macros) | set(expected)):
        if name not in macros or name not in expected:
            check.report("macro_places", False, f"{name} is in only one of the layout and the reference")
            continue
        master, box, orientation = macros[name]
        reference_master, reference_box, reference_orientation = expected[name]
        same = (master == reference_master and box is not None and reference_box is not None
                and orientation == reference_orientation
                and all(abs(a - b) < 0.0005 for a, b in zip(box, reference_box)))
        where = "unplaced" if box is None else f"({box[0]:.3f} {box[1]:.3f}) {orientation}"
        check.report("macro_places", same, f"{name} at {where}, reference "
                     f"({reference_box[0]:.3f} {reference_box[1]:.3f}) {reference_orientation}" if reference_box else f"{name} at {where}")


def macro_name(domain, which):
    return f"g_domain[{domain}].u_domain.{which}.u_macro"


def check_macros(check, settings, design):
    macros = design.macros()
    check.report("macros", len(macros) == 16, f"{len(macros)} macros")
    if len(macros) != 16:
        return
    core = design.core
    strip = float(settings["strip_width"])
    channel = float(settings["pin_channel"])
    gap = float(settings["pair_gap"])
    upper, lower = settings["upper_macro"], settings["lower_macro"]
    for domain in range(8):
        try:
            _, upper_box, upper_orient = macros[macro_name(domain, upper)]
            _, lower_box, lower_orient = macros[macro_name(domain, lower)]
        except KeyError:
            check.report("macros", False, f"domain {domain} lacks a macro")
            continue
        check.report("macros", upper_orient == "N" and lower_orient == "FS",
                     f"domain {domain}: {upper} stands {upper_orient}, {lower} {lower_orient}, expected N and FS")
        if domain < 4:
            offset = upper_box[0] - (core[0] + strip)
            side = "west"
        else:
            offset = (core[2] - strip) - upper_box[2]
            side = "east"
        check.report("macros", abs(offset) <= 1.0 and abs(upper_box[0] - lower_box[0]) < 0.01,
                     f"domain {domain}: {side} column {offset:+.2f} um from its strip edge")
        measured = upper_box[1] - lower_box[3]
        check.report("macros", abs(measured - channel) <= 1.0,
                     f"domain {domain}: pin channel {measured:.2f} um, target {channel}")
        if domain % 4:
            _, above, _ = macros[macro_name(domain - 1, lower)]
            between = above[1] - upper_box[3]
            check.report("macros", abs(between - gap) <= 4.0,
                         f"domains {domain - 1} and {domain}: pairs {between:.2f} um apart, north to south, target {gap}")
    west = max(box[2] for name, (_, box, _) in macros.items() if box[0] < (core[0] + core[2]) / 2)
    east = min(box[0] for name, (_, box, _) in macros.items() if box[0] > (core[0] + core[2]) / 2)
    check.report("macros", east - west >= 700.0, f"centre {east - west:.1f} um wide")


def check_keepouts(check, settings, start, placed):
    halo = float(settings["macro_halo"])
    macros = placed.macros()
    intruding = [row for row in start.rows for _, box, _ in macros.values() if overlap(row, grow(box, halo - 0.01))]
    check.report("keepouts", not intruding, f"{len(intruding)} row pieces within the {halo} um halos")
    covered = 0
    for domain in range(8):
        if domain % 4 == 3:
            continue
        _, above, _ = macros[macro_name(domain, settings["lower_macro"])]
        _, below, _ = macros[macro_name(domain + 1, settings["upper_macro"])]
        gap = (above[0], below[3], above[2], above[1])
        if any(box[0] <= gap[0] and box[1] <= gap[1] and box[2] >= gap[2] and box[3] >= gap[3] for box in placed.blockages):
            covered += 1
    check.report("keepouts", covered == 6, f"{covered} of 6 gaps between pairs blocked")
    keepouts = [grow(box, halo - 0.01) for _, box, _ in macros.values()] + [grow(box, -0.01) for box in placed.blockages]
    inside = [name for name, (master, box, _) in placed.components.items()
              if box and not master.startswith("RM_IHPSG13") and any(overlap(box, keepout) for keepout in keepouts)]
    check.report("keepouts", not inside, f"{len(inside)} cells in halos or blocked gaps {inside[:3]}")


def check_pins(check, design):
    left, bottom, right, top = design.die
    middle = (left + right) / 2
    macros = design.macros()
    west = max(box[2] for _, box, _ in macros.values() if box[0] < middle)
    east = min(box[0] for _, box, _ in macros.values() if box[0] > middle)
    third = (top - bottom) / 3

    def side(x, y):
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        return min(distances, key=distances.get)

    misses = {}
    counts = {}
    for name, (x, y) in design.pins.items():
        base = name.split("[")[0]
        index = int(name.split("[")[1].rstrip("]")) if "[" in name else 0
        if base.startswith("vec_"):
            group = "vector streams"
            domain = index // 80 if base == "vec_data" else index
            good = side(x, y) == "north" and west <= x <= east and ((x < middle) == (domain < 4))
        elif base.startswith("edge_"):
            group = "edge lanes"
            good = side(x, y) == "east" and bottom + third - 1.0 <= y <= top - third + 1.0
        elif base.startswith("match_"):
            group = "match interface"
            good = side(x, y) == "west" and bottom + third - 1.0 <= y <= top - third + 1.0
        elif base in ("clk", "rst_n"):
            group = "clock and reset"
            good = side(x, y) == "south" and abs(x - middle) <= 20.0
        elif base.startswith("status_"):
            group = "status"
            good = side(x, y) == "south"
        elif TEST_PORTS.match(base):
            group = "test"
            good = side(x, y) == "south"
        else:
            group = "other"
            good = False
        counts[group] = counts.get(group, 0) + 1
        if not good:
            misses.setdefault(group, []).append(name)
    for group in sorted(counts):
        missed = misses.get(group, [])
        check.report("pins", not missed, f"{group}: {counts[group] - len(missed)} of {counts[group]} on their side {missed[:4]}")


def check_layers(check, settings, design):
    allowed = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check.report("layers", low in allowed and high in allowed and allowed.index(low) <= allowed.index(high),
                     f"{key} {settings[key]} within Metal1 to TopMetal1")
    for key in ("pin_layer_horizontal", "pin_layer_vertical"):
        check.report("layers", settings[key] in allowed, f"{key} {settings[key]}")
    for what, layers in (("pins", design.pin_layers), ("supply wires", design.supply_layers),
                         ("signal wires", design.signal_layers), ("tracks", set(design.tracks))):
        stray = sorted(layer for layer in layers if layer not in allowed and not layer.startswith(("Via", "via", "TopVia1")))
        check.report("layers", not stray, f"{what} on {sorted(layers) or 'no layer'}, none above TopMetal1 {stray}")


def check_scan(check, settings, design, scan_report):
    swapped = 0
    for line in open(scan_report):
        words = line.split()
        if words and words[0].startswith("sg13g2_sdf"):
            swapped += int(words[1])
    scan = [name for name, (master, _, _) in design.components.items() if master.startswith("sg13g2_sdf")]
    plain = [name for name, (master, _, _) in design.components.items() if master.startswith("sg13g2_dfrbp")]
    # spare flip-flops stay out of the chains, tied off or held in reset
    spares = [name for name in plain if re.fullmatch(r"spare_c\d+_flop", name)]
    plain = [name for name in plain if name not in spares]
    excluded = settings["scan_excluded"].rstrip("*")
    stray = [name for name in plain if not name.startswith(excluded)]
    check.report("scan", swapped > 0 and len(scan) == swapped,
                 f"{len(scan)} scan flip-flops placed, {swapped} swapped")
    check.report("scan", not stray, f"{len(plain)} plain flip-flops, {len(stray)} outside {excluded}* {stray[:3]}"
                 + (f", and {len(spares)} spare flip-flops" if spares else ""))


def check_chains(check, settings, design, outputs):
    net_of = design.net_of

    def reached(net):
        """Scan inputs and ports that a net reaches through buffers."""
        found = []
        nets = [net]
        while nets:
            for instance, pin in design.nets.get(nets.pop(), []):
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin))
                    continue
                master = design.components[instance][0]
                if master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", instance))
                elif LINK_CELLS.match(master) and pin not in outputs.get(master, ()):
                    nets += [net_of[(instance, out)] for out in outputs[master] if (instance, out) in net_of]
        return found

    chains = []
    broken = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        flops = []
        targets = reached(net_of[("PIN", port)]) if ("PIN", port) in net_of else []
        while True:
            if len(targets) != 1:
                broken.append(f"scan_in[{index}] after {len(flops)} flip-flops reaches {len(targets)} scan inputs or ports")
                break
            kind, name = targets[0]
            if kind == "port":
                if name == f"scan_out[{index}]":
                    chains.append(flops)
                else:
                    broken.append(f"scan_in[{index}] reaches {name}")
                break
            if name in flops:
                broken.append(f"scan_in[{index}] runs into a loop at {name}")
                break
            flops.append(name)
            targets = reached(net_of.get((name, "Q")))
    check.report("chains", not broken, f"{len(chains)} of {CHAINS} chains from scan_in to scan_out of the same index {broken[:3]}")

    lengths = [len(flops) for flops in chains]
    if lengths:
        check.report("chains", max(lengths) - min(lengths) <= 1, f"chains of {min(lengths)} to {max(lengths)} flip-flops")
    scan = {name for name, (master, _, _) in design.components.items() if master.startswith("sg13g2_sdf")}
    chained = [name for flops in chains for name in flops]
    check.report("chains", len(chained) == len(set(chained)) == len(scan) and set(chained) == scan,
                 f"{len(set(chained))} of {len(scan)} scan flip-flops on a chain")
    excluded = settings["scan_excluded"].rstrip("*")
    test_clock = [name for name in chained if name.startswith(excluded)]
    check.report("chains", not test_clock, f"{len(test_clock)} flip-flops of {excluded}* on a chain {test_clock[:3]}")
    first_stages = [flops[-1] for flops in chains if flops and FIRST_STAGE.search(flops[-1])]
    check.report("chains", len(chains) == CHAINS and not first_stages,
                 f"{len(chains)} scan_out ports driven by the last flip-flop of their chain, {len(first_stages)} of them a first synchronizer stage {first_stages}")


def pin_location(design, centres, instance, pin):
    master, box, orientation = design.components[instance]
    x, y = centres[master][pin]
    width, height = box[2] - box[0], box[3] - box[1]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    placed = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
              "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orientation]
    return box[0] + placed[0], box[1] + placed[1]


def port_registers(design, outputs, port):
    """Registers at the far end of a port's buffer and logic, with the pin that faces the port."""
    net_of = design.net_of
    found = set()
    seen = set()
    nets = [net_of[("PIN", port)]] if ("PIN", port) in net_of else []
    inward = design.directions.get(port) == "INPUT"
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.nets[net]:
            if instance == "PIN":
                continue
            master = design.components[instance][0]
            driving = pin in outputs.get(master, ())
            if driving == inward:
                continue
            if SEQUENTIAL.match(master):
                if pin in ("D", "Q"):
                    found.add((instance, pin))
                continue
            for other, other_net in design.pins_of[instance]:
                if (other in outputs[master]) == inward:
                    nets.append(other_net)
    return found


def check_ports(check, settings, design, centres, outputs):
    for interface, pattern, key in INTERFACES:
        bound = float(settings[key])
        ports = sorted(name for name in design.pins if pattern.match(name))
        if not ports:
            check.report("ports", False, f"{interface}: no ports found")
            continue
        worst = (-1.0, None, None)
        registers = set()
        lost = []
        for port in ports:
            found = port_registers(design, outputs, port)
            if not found or port not in design.pins:
                lost.append(port)
                continue
            px, py = design.pins[port]
            for instance, pin in found:
                registers.add(instance)
                rx, ry = pin_location(design, centres, instance, pin)
                distance = abs(rx - px) + abs(ry - py)
                if distance > worst[0]:
                    worst = (distance, port, f"{instance}/{pin}")
        check.report("ports", not lost, f"{interface}: {len(ports) - len(lost)} of {len(ports)} ports placed and reaching a register {lost[:4]}")
        if registers:
            check.report("ports", worst[0] <= bound,
                         f"{interface}: {len(registers)} port registers, largest distance {worst[0]:.1f} um "
                         f"({worst[1]} to {worst[2]}), bound {bound:.1f} um")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed crumhorn_tmu to its floorplan and scan targets.")
    parser.add_argument("--settings", action="append", help="settings files, each over the ones before it")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", help="DEF at the start of placement")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--scan", help="report of the scan swap")
    parser.add_argument("--macros-from", help="layout whose macro places and orientations the placed one keeps")
    parser.add_argument("--only", default=",".join(group for group in GROUPS if group != "macro_places"))
    arguments = parser.parse_args()

    groups = arguments.only.split(",")
    if arguments.macros_from and "macro_places" not in groups:
        groups.append("macro_places")
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        parser.error(f"unknown groups {unknown}")
    settings = read_settings(arguments.settings or ["flow/settings.tcl"])
    sizes = read_sizes(arguments.lef)
    placed = Design(arguments.placed, sizes)
    start = Design(arguments.start, sizes) if arguments.start else placed
    check = Check(groups)

    if "outline" in groups:
        check_outline(check, settings, placed)
    if "utilization" in groups:
        check_utilization(check, settings, start, sizes)
    if "macros" in groups:
        check_macros(check, settings, placed)
    if "keepouts" in groups:
        check_keepouts(check, settings, start, placed)
    if "pins" in groups:
        check_pins(check, placed)
    if "layers" in groups:
        check_layers(check, settings, placed)
    if "scan" in groups:
        if not arguments.scan:
            parser.error("the scan group needs --scan")
        check_scan(check, settings, placed, arguments.scan)
    if "chains" in groups:
        check_chains(check, settings, placed, read_outputs(arguments.lef))
    if "ports" in groups:
        check_ports(check, settings, placed, read_pin_centres(arguments.lef), read_outputs(arguments.lef))
    if "macro_places" in groups:
        if not arguments.macros_from:
            parser.error("the macro_places group needs --macros-from")
        check_macro_places(check, placed, Design(arguments.macros_from, sizes))

    if check.failed:
        print(f"{check.failed} floorplan or scan targets missed")
        return 1
    print("floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
