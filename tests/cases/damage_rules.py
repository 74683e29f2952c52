#!/usr/bin/env python3
import argparse
import json
import sys

parser = argparse.ArgumentParser(description="copy of a rule values file with some of its drc_rules taken out")
parser.add_argument("--drop", action="append", required=True, metavar="KEY", help="rule value to take out")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as values:
    content = json.load(values)
for key in args.drop:
    if key not in content.get("drc_rules", {}):
        sys.exit(f"{args.source} has no rule value {key}")
    del content["drc_rules"][key]
with open(args.target, "w") as values:
    json.dump(content, values, indent=2)
