#!/usr/bin/env python3
"""Write a copy of the sign-off configuration for another build folder, other feed points or the extra DRC rules."""
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--config", required=True, type=pathlib.Path)
parser.add_argument("--build", help="build folder that replaces build/ in the [files] paths")
parser.add_argument("--feed-points", type=pathlib.Path, help="feed points of the grid, NET LAYER X Y per line")
parser.add_argument("--extra-rules", action="store_true", help="run the kit's extra DRC rules")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

text = args.config.read_text()
name = args.config.stem
preamble = text[:text.index("\n[")]
if not re.search(r"^name\s*=", preamble, re.M):
    text = re.sub(r"^(include = .*)$", rf'\1\nname = "{name}"', text, count=1, flags=re.M)

if args.build:
    files = re.search(r"^\[files\]\n(.*?)(?=^\[)", text, re.M | re.S)
    if not files:
        sys.exit("signoff_variant: no [files] table")
    moved = re.sub(r'"build/', f'"{args.build.rstrip("/")}/', files.group(1))
    text = text[:files.start(1)] + moved + text[files.end(1):]

if args.feed_points:
    points = {}
    for line in args.feed_points.read_text().splitlines():
        net, layer, x, y = line.split()
        points.setdefault(net, []).append(f'["{layer}", {float(x):.2f}, {float(y):.2f}]')
    for net, listed in points.items():
        text, count = re.subn(rf"^sources\.{net} = .*$", f"sources.{net} = [{', '.join(listed)}]", text, flags=re.M)
        if count != 1:
            sys.exit(f"signoff_variant: no sources.{net} line to replace")

if args.extra_rules:
    text, count = re.subn(r"^extra_rules = false$", "extra_rules = true", text, flags=re.M)
    if count != 1:
        sys.exit("signoff_variant: no 'extra_rules = false' line to replace")

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
