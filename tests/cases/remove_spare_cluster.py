#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copies a placed or routed DEF without the cells of one spare cluster, by default the cluster nearest the die centre.")
parser.add_argument("layout")
parser.add_argument("output")
parser.add_argument("--cluster", type=int, help="cluster number, NNN of spare_cNNN_*")
arguments = parser.parse_args()

with open(arguments.layout) as source:
    lines = source.read().split("\n")

die = next((re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line) for line in lines
            if line.startswith("DIEAREA")), None)
if not die:
    sys.exit(f"{arguments.layout} has no DIEAREA")
middle = ((int(die.group(1)) + int(die.group(3))) / 2, (int(die.group(2)) + int(die.group(4))) / 2)


def section(name):
    start = next((index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line)), None)
    end = next((index for index, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"{arguments.layout} has no {name} section")
    return start, end


def statements(start, end):
    """first and last line of each statement between a section's header and end"""
    first = None
    for index in range(start + 1, end):
        if first is None and lines[index].strip():
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            yield first, index
            first = None


# spare flops and the cluster to remove
component_start, component_end = section("COMPONENTS")
spare = re.compile(r"^\s*- (spare_c(\d{3})_\S+) ")
flops = {}
members = {}
for first, last in statements(component_start, component_end):
    found = spare.match(lines[first].replace("\\", ""))
    if not found:
        continue
    number = int(found.group(2))
    members.setdefault(number, []).append((first, last))
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(lines[first:last + 1]))
    if found.group(1).endswith("_flop") and placed:
        flops[number] = (int(placed.group(1)), int(placed.group(2)))
if not members:
    sys.exit(f"{arguments.layout} holds no spare cell")
if arguments.cluster is None:
    if not flops:
        sys.exit(f"{arguments.layout} holds no placed spare flop")
    cluster = min(flops, key=lambda number: abs(flops[number][0] - middle[0]) + abs(flops[number][1] - middle[1]))
else:
    cluster = arguments.cluster
    if cluster not in members:
        sys.exit(f"{arguments.layout} holds no cluster {cluster:03d}")

# components of the cluster
removed = set()
dropped = set()
for first, last in members[cluster]:
    removed.add(lines[first].split()[1].replace("\\", ""))
    dropped.update(range(first, last + 1))
lines[component_start] = f"COMPONENTS {int(lines[component_start].split()[1]) - len(removed)} ;"

# their pins in the nets, and nets left with none
net_start, net_end = section("NETS")
pair = re.compile(r"\(\s*(\S+)\s+\S+\s*\)\s?")
pins = 0
emptied = []
for first, last in statements(net_start, net_end):
    touched = False
    for index in range(first, last + 1):
        kept = pair.sub(lambda found: "" if found.group(1).replace("\\", "") in removed else found.group(0), lines[index])
        if kept != lines[index]:
            pins += len(pair.findall(lines[index])) - len(pair.findall(kept))
            lines[index] = kept
            touched = True
    if touched:
        connections = " ".join(lines[first:last + 1]).split(" + ")[0]
        if not re.search(r"\(\s*\S+\s+\S+\s*\)", connections):
            emptied.append(lines[first].split()[1])
            dropped.update(range(first, last + 1))
lines[net_start] = f"NETS {int(lines[net_start].split()[1]) - len(emptied)} ;"

with open(arguments.output, "w") as target:
    target.write("\n".join(line for index, line in enumerate(lines) if index not in dropped))
where = flops.get(cluster)
print(f"cluster {cluster:03d} removed: {len(removed)} cells"
      + (f", its flop at ({where[0] / 1000:.2f} {where[1] / 1000:.2f}) um" if where else "")
      + f", {pins} pins dropped from the nets, {len(emptied)} nets left without a pin dropped")
