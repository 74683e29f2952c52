#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

GATE_MASTER = "sg13g2_slgcp_1"
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"^sg13g2_inv\w*$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w*$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fail(message):
    print(f"gate_check: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    text = Path(path).read_text()
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.find("\nEND COMPONENTS")
    if not start or end < 0:
        fail(f"{path} has no COMPONENTS section")
    components = {plain(match.group(1)): match.group(2)
                  for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start.end():end], re.M)}
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path} has no NETS section")
    pin_net = {}
    net_pins = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = plain(head[2:].split(None, 1)[0])
        pins = [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        net_pins[name] = pins
        for pin in pins:
            pin_net[pin] = name
    return components, pin_net, net_pins


parser = argparse.ArgumentParser(description="every clock gate is tested in capture: test enable on scan_en, "
                                             "enable from the logic, scan registers behind it")
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--test-enable", default="scan_en", help="port that must drive every gate's test enable")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

components, pin_net, net_pins = read_def(arguments.layout_def)
driver = {}
for net, pins in net_pins.items():
    for instance, pin in pins:
        if instance == "PIN" or pin in OUTPUTS:
            driver.setdefault(net, []).append((instance, pin))


# buffers and pairs of inverters pass a signal on; an odd count of inverters gives its complement
def source(net):
    inverted = False
    for _ in range(32):
        drivers = driver.get(net, [])
        if len(drivers) != 1:
            return ("none" if not drivers else "several", net)
        instance, pin = drivers[0]
        if instance == "PIN":
            return ("port", f"~{pin}" if inverted else pin)
        master = components[instance]
        if INVERTER.match(master):
            inverted = not inverted
        elif not PASS_THROUGH.match(master):
            return ("cell", master)
        net = pin_net.get((instance, "A"))
    return ("deep", net)


def scan_sinks(net, seen):
    count = 0
    for instance, pin in net_pins.get(net, []):
        if instance == "PIN" or (instance, pin) in seen:
            continue
        seen.add((instance, pin))
        master = components[instance]
        if pin == "CLK" and SCAN_FLOP.match(master):
            count += 1
        elif PASS_THROUGH.match(master) and pin == "A":
            out = pin_net.get((instance, "X"))
            if out:
                count += scan_sinks(out, seen)
    return count


gates = sorted(name for name, master in components.items() if master == GATE_MASTER)
if not gates:
    fail(f"{arguments.layout_def} has no {GATE_MASTER}")
faults = []
rows = ["gate\ttest_enable\tenable_driver\tscan_registers"]
for gate in gates:
    test_net = pin_net.get((gate, "SCE"))
    enable_net = pin_net.get((gate, "GATE"))
    clock_net = pin_net.get((gate, "GCLK"))
    if not test_net or not enable_net or not clock_net:
        faults.append(f"{gate} lacks a net on SCE, GATE or GCLK")
        continue
    test = source(test_net)
    enable = source(enable_net)
    sinks = scan_sinks(clock_net, set())
    rows.append(f"{gate}\t{test[0]}:{test[1]}\t{enable[0]}:{enable[1]}\t{sinks}")
    if test != ("port", arguments.test_enable):
        faults.append(f"{gate}: test enable from {test[0]} {test[1]}, not the port {arguments.test_enable}")
    if enable[0] != "cell" or re.match(r"sg13g2_tie", enable[1]):
        faults.append(f"{gate}: enable from {enable[0]} {enable[1]}, not from the logic")
    if sinks == 0:
        faults.append(f"{gate}: no scan register behind it")
out = Path(arguments.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(rows) + "\n")
if faults:
    for fault in faults[:20]:
        print(f"gate_check: FAIL {fault}")
    sys.exit(1)
print(f"gate_check: PASS {len(gates)} clock gates, each with its test enable on {arguments.test_enable}, its enable "
      f"from the logic and {sum(int(row.split(chr(9))[3]) for row in rows[1:])} scan registers behind them; listed in {out}")
