#!/usr/bin/env python3
import argparse
import math
import os
import sys

parser = argparse.ArgumentParser(description="port timing through the timing views against the routed block")
parser.add_argument("--design", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--flat", required=True, help="folder of ports_flat_CORNER.tsv")
parser.add_argument("--model", required=True, help="folder of ports_model_CORNER.tsv and lib_facts_CORNER.txt")
parser.add_argument("--tolerance-ps", type=float, default=20.0,
                    help="largest slack difference between a view and the routed block")
parser.add_argument("--out", required=True, help="rows of views.txt")
args = parser.parse_args()

NOMINAL = {
    "slow_1p08V_125C": (1.08, 125.0),
    "typ_1p20V_25C": (1.2, 25.0),
    "fast_1p32V_m40C": (1.32, -40.0),
}


def stop(message):
    print(f"handoff_timing: {message}")
    sys.exit(2)


def read_slacks(path):
    if not os.path.exists(path):
        stop(f"no table {path}")
    slacks = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "direction", "setup_slack_ns", "hold_slack_ns"]:
            stop(f"{path} has the header {header}")
        for number, line in enumerate(table, 2):
            fields = line.split()
            if len(fields) != 4:
                stop(f"{path}:{number} is not a row of four fields")
            port, direction, setup, hold = fields
            try:
                values = [float(setup), float(hold)]
            except ValueError:
                stop(f"{path}:{number} has no number in {setup} or {hold}")
            # an unconstrained port reads as a slack of about 1e30
            slacks[port] = (direction, [value if abs(value) < 1e20 and math.isfinite(value) else None for value in values])
    if not slacks:
        stop(f"{path} holds no port")
    return slacks


def read_facts(path):
    if not os.path.exists(path):
        stop(f"no figures {path}")
    facts = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 2:
                stop(f"unread line in {path}: {line.rstrip()}")
            facts[fields[0]] = float(fields[1])
    for key in ("pins", "arcs", "voltage", "temperature", "insertion", "minimum_period"):
        if key not in facts:
            stop(f"{path} has no {key}")
    return facts


faults = []
rows = []
insertions = []
periods = []
arc_counts = []
for corner in args.corners:
    flat = read_slacks(os.path.join(args.flat, f"ports_flat_{corner}.tsv"))
    model = read_slacks(os.path.join(args.model, f"ports_model_{corner}.tsv"))
    facts = read_facts(os.path.join(args.model, f"lib_facts_{corner}.txt"))

    voltage, temperature = NOMINAL[corner]
    if facts["voltage"] != voltage or facts["temperature"] != temperature:
        faults.append(f"{corner}: the view is written at {facts['voltage']} V and {facts['temperature']} C")
    if sorted(flat) != sorted(model):
        faults.append(f"{corner}: the view has {len(model)} ports and the routed block {len(flat)}")
    # the tables leave out both clocks and both resets
    if facts["pins"] != len(flat) + 4:
        faults.append(f"{corner}: the view has {facts['pins']:.0f} pins for {len(flat)} ports, two clocks and two resets")
    insertions.append(facts["insertion"])
    periods.append(facts["minimum_period"])
    arc_counts.append(facts["arcs"])

    largest = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    compared = 0
    for port, (direction, flat_values) in sorted(flat.items()):
        if port not in model:
            continue
        model_values = model[port][1]
        for check, flat_value, model_value in zip(("setup", "hold"), flat_values, model_values):
            if flat_value is None and model_value is None:
                continue
            if model_value is None:
                faults.append(f"{port}: the view has no {check} check at {corner}, the routed block has {flat_value:.3f} ns of slack")
                continue
            if flat_value is None:
                faults.append(f"{port}: the view has a {check} check at {corner} ({model_value:.3f} ns) that the routed block lacks")
                continue
            compared += 1
            difference = model_value - flat_value
            if abs(difference) > abs(largest[check][0]):
                largest[check] = (difference, port)
            if abs(difference) * 1000 > args.tolerance_ps:
                faults.append(f"{port}: {check} slack {model_value:.3f} ns through the view at {corner}, "
                              f"{flat_value:.3f} ns in the routed block")

    setup_difference, setup_port = largest["setup"]
    hold_difference, hold_port = largest["hold"]
    rows.append([f"{args.design}_{corner}.lib", "the timer",
                 f"{facts['pins']:.0f} pins, {facts['voltage']:g} V, {facts['temperature']:g} C, "
                 f"clk insertion {facts['insertion']:.3f} ns, {facts['arcs']:.0f} setup, hold and clock-to-output arcs; "
                 f"{compared} port slacks through the view against the routed block with the same parasitics, "
                 f"largest difference {setup_difference * 1000:+.1f} ps setup ({setup_port}), "
                 f"{hold_difference * 1000:+.1f} ps hold ({hold_port}), limit {args.tolerance_ps:g} ps",
                 "pass"])

# a view written with another corner loaded takes that corner's delays
if len(args.corners) == 3:
    for name, values in (("insertion delay", insertions), ("minimum period", periods)):
        if not values[0] > values[1] > values[2]:
            faults.append(f"the clk {name} does not fall from slow to fast ({values})")
if len(set(arc_counts)) != 1 or arc_counts[0] == 0:
    faults.append(f"the corners have different arcs ({arc_counts})")

for row in rows:
    print("\t".join(row))
if faults:
    for fault in faults:
        print(f"FAULT {fault}")
    sys.exit(1)
with open(args.out, "w") as table:
    for row in rows:
        table.write("\t".join(row) + "\n")
