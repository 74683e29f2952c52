#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a hand-off view with one pin or one timing arc taken out")
views = parser.add_subparsers(dest="view", required=True)
lef = views.add_parser("lef", help="abstract without one pin")
lef.add_argument("--pin", required=True)
liberty = views.add_parser("liberty", help="timing view without one timing group of a pin")
liberty.add_argument("--pin", required=True)
liberty.add_argument("--arc", required=True, help="timing_type of the group, such as setup_rising")
for view in (lef, liberty):
    view.add_argument("source")
    view.add_argument("target")
args = parser.parse_args()

with open(args.source) as source:
    text = source.read()

if args.view == "lef":
    pattern = re.compile(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", re.M | re.S)
    text, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"{args.source} has {count} pins {args.pin}")
else:
    start = text.find(f'pin("{args.pin}")')
    if start < 0:
        sys.exit(f"{args.source} has no pin {args.pin}")
    arc = text.find(f"timing_type : {args.arc};", start)
    group = text.rfind("timing()", start, arc)
    next_pin = text.find("pin(", start + 1)
    if arc < 0 or group < 0 or 0 <= next_pin < arc:
        sys.exit(f"{args.source} has no {args.arc} group on pin {args.pin}")
    depth = 0
    end = text.index("{", group)
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    text = text[:group] + text[end + 1:]

with open(args.target, "w") as target:
    target.write(text)
