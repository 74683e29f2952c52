#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"strip_straps: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser(description="a copy of a DEF without the upright supply straps of one layer and their via stacks")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--layer", required=True, help="layer of the straps, such as Metal4")
parser.add_argument("--min-length", type=float, default=1000.0, help="shortest strap in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

try:
    lines = open(args.def_file).read().split("\n")
except OSError as error:
    fail(f"{args.def_file} cannot be read: {error}")
units = next((re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line) for line in lines if line.startswith("UNITS")), None)
if units is None:
    fail(f"{args.def_file} has no UNITS DISTANCE MICRONS")
dbu = int(units.group(1))

# upright stripes of the layer at least the given length
upright = re.compile(rf"^\s*(NEW )?{args.layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
places = set()
for line in lines:
    found = upright.match(line)
    if found and found.group(2) == found.group(4) and abs(int(found.group(5)) - int(found.group(3))) >= args.min_length * dbu:
        places.add(found.group(2))
if not places:
    fail(f"{args.def_file} has no upright {args.layer} strap of {args.min_length:g} um or more")
level = int(re.fullmatch(r"Metal(\d)", args.layer).group(1)) if re.fullmatch(r"Metal\d", args.layer) else fail(f"{args.layer} is no Metal layer")

# a strap is a stripe of its layer at one of the places, and its stack is every via below it there
element = re.compile(r"^(\s*)(NEW )?(Metal(\d)) (\d+) \+ SHAPE STRIPE \( (-?\d+) -?\d+ \)( \( -?\d+ -?\d+ \)| (via\S+))\s*(;?)\s*$")
inside = False
stripes = 0
vias = 0
out = []
for line in lines:
    if line.startswith("SPECIALNETS"):
        inside = True
    elif line.startswith("END SPECIALNETS"):
        inside = False
    found = element.match(line) if inside else None
    if found and found.group(6) in places:
        metal = int(found.group(4))
        stripe = found.group(7).startswith(" (")
        if stripe and metal == level:
            stripes += 1
        elif not stripe and metal < level:
            vias += 1
        else:
            out.append(line)
            continue
        # a statement that ends on the removed element keeps its semicolon
        if found.group(9):
            out.append(found.group(1) + ";")
        continue
    out.append(line)

if stripes < len(places):
    fail(f"{stripes} {args.layer} stripes removed at {len(places)} places")
if not vias:
    fail(f"no via below the {args.layer} stripes")
with open(args.out, "w") as handle:
    handle.write("\n".join(out))
positions = " ".join(f"{int(place) / dbu:.2f}" for place in sorted(places, key=int))
print(f"strip_straps: {stripes} {args.layer} stripes and {vias} vias removed at x = {positions} um, written to {args.out}")
