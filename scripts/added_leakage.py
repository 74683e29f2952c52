#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"added_leakage: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def leakage_of(path):
    with open(path) as liberty:
        text = liberty.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"?1?(\w+)"?\s*;', text)
    scale = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}.get(unit.group(1) if unit else "", None)
    if scale is None:
        fail(f"{path} gives no leakage unit that is known here")
    cells = {}
    for found in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)cell_leakage_power\s*:\s*([\d.eE+-]+)\s*;', text, re.S):
        if "cell (" in found.group(2) or "cell(" in found.group(2):
            continue
        cells[found.group(1)] = float(found.group(3)) * scale
    return cells


def main():
    parser = argparse.ArgumentParser(description="leakage of the spare cells and the decap of a layout at each corner")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    groups = {"spare cells and their tie cells": {}, "decap": {}}
    with open(args.layout) as layout:
        for line in layout:
            found = re.match(r"\s*- (\S+) (sg13g2_\w+) ", line)
            if not found:
                continue
            name, master = found.groups()
            if name.startswith("spare_c"):
                group = groups["spare cells and their tie cells"]
            elif master.startswith("sg13g2_decap_"):
                group = groups["decap"]
            else:
                continue
            group[master] = group.get(master, 0) + 1
    if not all(groups.values()):
        fail(f"{args.layout} lacks spare cells or decap")

    corners = []
    for item in args.liberty:
        corner, _, path = item.partition("=")
        corners.append((corner, leakage_of(path)))
    lines = ["group\tcells\t" + "\t".join(f"{corner}_uw" for corner, _ in corners)]
    for group, masters in groups.items():
        values = []
        for corner, cells in corners:
            missing = [master for master in masters if master not in cells]
            if missing:
                fail(f"no leakage of {missing} at {corner}")
            values.append(sum(count * cells[master] for master, count in masters.items()) * 1e6)
        lines.append(f"{group}\t{sum(masters.values())}\t" + "\t".join(f"{value:.3f}" for value in values))
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
