#!/usr/bin/env python3
import argparse
import csv
import re
import sys

FLOP = re.compile(r"^spare_c\d{3}_flop$")


def fail(message):
    print(f"spare_clock_power: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="clock power of the spare flip-flops that the tree clocks, from a power analysis")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--power", required=True, help="per-instance power, instances.tsv of the sign-off's power step")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# clock nets of the spare flops, with the pins on each
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"{args.def_file} cannot be read: {error}")
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    fail(f"{args.def_file} has no NETS section")
pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
clock_nets = {}
for statement in text[start:end].split(";"):
    head = statement.strip()
    if not head.startswith("- "):
        continue
    connections = head.split("+", 1)[0]
    pins = [(instance.replace("\\", ""), pin) for instance, pin in pair.findall(connections)]
    if any(FLOP.match(instance) and pin == "CLK" for instance, pin in pins):
        clock_nets[head.split()[1]] = pins
if not clock_nets:
    fail(f"{args.def_file} has no spare flip-flop with a clock net")

# power of each instance
power = {}
try:
    with open(args.power) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "total_w"} <= set(rows.fieldnames):
            fail(f"{args.power} has no instance and total_w columns")
        for row in rows:
            power[row["instance"]] = float(row["total_w"])
except (OSError, ValueError) as error:
    fail(f"{args.power} cannot be read: {error}")
total = sum(power.values())

# each flop's own power, and its share by pin count of the leaf buffer that drives it
own = 0.0
share = 0.0
flops = 0
for net, pins in sorted(clock_nets.items()):
    drivers = [instance for instance, pin in pins if pin in ("X", "Y", "Q", "GCLK")]
    sinks = [instance for instance, pin in pins if instance not in drivers]
    spares = [instance for instance in sinks if FLOP.match(instance)]
    if len(drivers) != 1 or drivers[0] not in power:
        fail(f"net {net} has {len(drivers)} drivers, or its driver has no power")
    for instance in spares:
        if instance not in power:
            fail(f"{instance} has no power in {args.power}")
        own += power[instance]
    share += power[drivers[0]] * len(spares) / len(sinks)
    flops += len(spares)

lines = [f"spare flip-flops on the tree: {flops} on {len(clock_nets)} leaf nets",
         f"their own power: {own * 1e3:.3f} mW",
         f"their share of the leaf buffers, by sinks: {share * 1e3:.3f} mW",
         f"together: {(own + share) * 1e3:.3f} mW of {total * 1e3:.2f} mW ({100 * (own + share) / total:.2f}%)"]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
