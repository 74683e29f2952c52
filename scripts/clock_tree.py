#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description="clock insertion delay and skew of the routed block at each corner")
parser.add_argument("--def", dest="layout_def", default="build/finish/crumhorn_tmu.def")
parser.add_argument("--spef", default="build/route/6_route.spef")
parser.add_argument("--insertion-limit", type=float, default=3.0, help="ns")
parser.add_argument("--skew-limit", type=float, default=0.6, help="ns")
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
parser.add_argument("--corner-spef", action="append", default=[], metavar="CORNER=SPEF",
                    help="parasitics of one corner in place of --spef, such as the sign-off's")
parser.add_argument("--out", help="table of the figures")
args = parser.parse_args()

corner_spefs = {}
for item in args.corner_spef:
    corner, _, spef = item.partition("=")
    if corner not in args.corners or not os.path.isfile(spef):
        sys.exit(f"--corner-spef {item}: no such corner or file")
    corner_spefs[corner] = spef
rows = []
failures = []
for corner in args.corners:
    environment = dict(os.environ, CORNER=corner, LAYOUT_DEF=args.layout_def, LAYOUT_SPEF=corner_spefs.get(corner, args.spef))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/clock_arrivals.tcl"],
                         env=environment, capture_output=True, text=True)
    if run.returncode != 0:
        sys.exit(f"openroad stopped at the {corner} corner:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    arrivals = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == "arrival":
            arrivals.setdefault(fields[1], []).append((float(fields[3]), float(fields[4]), fields[2]))
    if "clk" not in arrivals:
        sys.exit(f"no clock pins of clk found at the {corner} corner")
    for clock, pins in sorted(arrivals.items()):
        latest = max(pins)
        earliest = min(pins)
        insertion = latest[0]
        skew = latest[0] - earliest[0]
        early_skew = latest[0] - min(pin[1] for pin in pins)
        rows.append((corner, clock, len(pins), earliest[0], insertion, skew, early_skew, earliest[2], latest[2]))
        if insertion > args.insertion_limit:
            failures.append(f"{corner} {clock}: insertion {insertion:.3f} ns over {args.insertion_limit} ns at {latest[2]}")
        if skew > args.skew_limit:
            failures.append(f"{corner} {clock}: skew {skew:.3f} ns over {args.skew_limit} ns ({earliest[2]} to {latest[2]})")

lines = ["corner\tclock\tpins\tearliest_ns\tinsertion_ns\tskew_ns\tskew_with_derates_ns\tearliest_pin\tlatest_pin"]
for row in rows:
    lines.append("{}\t{}\t{}\t{:.3f}\t{:.3f}\t{:.3f}\t{:.3f}\t{}\t{}".format(*row))
print("\n".join(lines))
if args.out:
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
for failure in failures:
    print("FAIL " + failure)
sys.exit(1 if failures else 0)
