#!/usr/bin/env python3
"""List the worst paths of the sign-off timing reports as a table for the run records."""
import argparse
import pathlib
import re
import sys

CHECK = re.compile(r"\((\w+) check against")


def read_paths(path):
    paths = []
    current = None
    for line in open(path):
        if line.startswith("Startpoint:"):
            current = {"start": line.split(":", 1)[1].split()[0], "check": None}
        elif current is None:
            continue
        elif line.startswith("Endpoint:"):
            current["end"] = line.split(":", 1)[1].split()[0]
            match = CHECK.search(line)
            current["check"] = match.group(1) if match else None
        elif "check against" in line and current.get("check") is None:
            match = CHECK.search(line)
            current["check"] = match.group(1) if match else None
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif re.search(r"slack \((MET|VIOLATED)\)", line):
            current["slack"] = float(line.split()[0])
            paths.append(current)
            current = None
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, type=pathlib.Path, help="timing folder of a sign-off run")
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--kind", choices=("setup", "hold"), required=True)
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    rows = []
    for mode in args.mode:
        report = args.timing / mode / args.corner / f"{args.kind}.rpt"
        if not report.is_file():
            sys.exit(f"worst_paths: {report} is missing")
        paths = read_paths(report)
        if not paths:
            sys.exit(f"worst_paths: no path read from {report}")
        for path in paths:
            if "end" not in path:
                sys.exit(f"worst_paths: a path in {report} has no endpoint")
            rows.append((path["slack"], mode, path))

    rows.sort(key=lambda row: row[0])
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - mode")
    print("     - start")
    print("     - end")
    print("     - check")
    print("     - slack (ns)")
    for slack, mode, path in rows[:args.count]:
        check = path["check"] or ("setup" if args.kind == "setup" else "hold")
        print(f"   * - {mode}")
        print(f"     - ``{path['start']}``")
        print(f"     - ``{path['end']}``")
        print(f"     - {check}")
        print(f"     - {slack:+.3f}")


if __name__ == "__main__":
    main()
