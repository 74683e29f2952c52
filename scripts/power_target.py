#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="a workload's power from make power against its target")
parser.add_argument("--power", required=True, help="power.tsv of make power")
parser.add_argument("--run", default="sustained")
parser.add_argument("--corner", default="typ_1p20V_25C")
parser.add_argument("--max-mw", type=float, required=True)
arguments = parser.parse_args()

path = Path(arguments.power)
if not path.is_file():
    print(f"power_target: FAIL {path} does not exist")
    sys.exit(1)
with path.open() as channel:
    rows = [row for row in csv.DictReader(channel, delimiter="\t")
            if row.get("run") == arguments.run and row.get("corner") == arguments.corner]
if len(rows) != 1:
    print(f"power_target: FAIL {path} has {len(rows)} rows for {arguments.run} at {arguments.corner}")
    sys.exit(1)
try:
    total = float(rows[0]["total_mw"])
except (KeyError, TypeError, ValueError):
    print(f"power_target: FAIL {path}: no total_mw for {arguments.run} at {arguments.corner}")
    sys.exit(1)
if total > arguments.max_mw:
    print(f"power_target: FAIL {arguments.run} at {arguments.corner} draws {total:.2f} mW, over {arguments.max_mw:.2f} mW")
    sys.exit(1)
print(f"power_target: PASS {arguments.run} at {arguments.corner} draws {total:.2f} mW, "
      f"{arguments.max_mw - total:.2f} mW under {arguments.max_mw:.2f} mW")
