#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copies a placed DEF with the match_named[0] register of u_realign moved to the middle of the die.")
parser.add_argument("placed")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.placed) as source:
    text = source.read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
if not die:
    sys.exit(f"{arguments.placed} has no DIEAREA")
x = (int(die.group(1)) + int(die.group(3))) // 2
y = (int(die.group(2)) + int(die.group(4))) // 2

# the placement follows the name and master on the same line
component = re.compile(r"^(\s*- u_realign\.match_named\\\[0\\\]\S* \S+ \+ PLACED \( )(-?\d+) (-?\d+)( \) \S+)", re.MULTILINE)
found = component.search(text)
if not found:
    sys.exit(f"{arguments.placed} holds no placed u_realign.match_named[0] register")
text = text[:found.start()] + f"{found.group(1)}{x} {y}{found.group(4)}" + text[found.end():]
print(f"{found.group(1).split()[1]} moved from ({found.group(2)} {found.group(3)}) to ({x} {y})")

with open(arguments.output, "w") as target:
    target.write(text)
