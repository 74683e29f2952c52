#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copies a flat netlist with the first AND gate of the merge tree turned into an OR gate.")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    lines = source.readlines()

# both cells have the pins A, B and X
gate = re.compile(r"^(\s*)sg13g2_and2_1(\s+\\u_merge_tree\.\S+)")
for number, line in enumerate(lines):
    match = gate.match(line)
    if match:
        lines[number] = gate.sub(r"\1sg13g2_or2_1\2", line, count=1)
        print(f"line {number + 1}: {match.group(2).strip()} is now sg13g2_or2_1")
        break
else:
    sys.exit(f"{arguments.netlist} holds no sg13g2_and2_1 in u_merge_tree")

with open(arguments.output, "w") as target:
    target.writelines(lines)
