#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# classes in the order in which they are tried; a path belongs to the first whose rule matches
# its startpoint or endpoint
CLASSES = [
    ("port", "a port starts or ends the path"),
    ("sram", "an SRAM pin starts or ends the path"),
    ("accumulator", "launched by the accumulator (start_time, last_time, slice registers)"),
    ("head_select", "starts or ends in a head window (timeline compare, pop, window advance)"),
    ("merge_tree", "starts or ends in the merge tree"),
    ("queue", "starts or ends in the queue control"),
    ("other", "every other path"),
]
FIELDS = ["mode", "corner", "side", "role", "endpoint", "slack", "startpoint", "net"]


def fail(message):
    print(f"path_classes: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def is_port(name):
    return "/" not in name


def path_class(start, end):
    if is_port(start) or is_port(end):
        return "port"
    if ".u_sram_" in start or ".u_sram_" in end:
        return "sram"
    if ".u_accumulator." in start:
        return "accumulator"
    if ".u_head_window." in start or ".u_head_window." in end:
        return "head_select"
    if start.startswith("u_merge_tree.") or end.startswith("u_merge_tree."):
        return "merge_tree"
    if ".u_queue." in start or ".u_queue." in end:
        return "queue"
    return "other"


def register(name):
    """the register or cell of a pin, with bit indices and the domain number folded"""
    cell = name.rsplit("/", 1)[0]
    cell = re.sub(r"\$_[A-Z0-9_]+_$", "", cell)
    cell = re.sub(r"\[\d+\]", "[*]", cell)
    return cell


def read_slacks(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#") or line.startswith("mode\t"):
                continue
            fields = line.split("\t")
            if len(fields) != len(FIELDS):
                fail(f"{path}:{number} has {len(fields)} fields, not {len(FIELDS)}")
            row = dict(zip(FIELDS, fields))
            try:
                row["slack"] = float(row["slack"])
            except ValueError:
                fail(f"{path}:{number} has no slack: {row['slack']}")
            rows.append(row)
    if not rows:
        fail(f"{path} holds no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser(description="failing setup endpoints by path class")
    parser.add_argument("slacks", help="endpoint slacks (slacks.tsv of scripts/fill_bound.tcl)")
    parser.add_argument("--modes", nargs="+", default=["func", "mbist"])
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints with less slack than this, in ns")
    parser.add_argument("--registers", type=int, default=8, help="registers listed for each class")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = read_slacks(args.slacks)
    lines = []
    for mode in args.modes:
        setup = [row for row in rows if row["mode"] == mode and row["corner"] == args.corner
                 and row["side"] == "max" and row["role"] == "setup"]
        if not setup:
            fail(f"{args.slacks} has no setup endpoints of mode {mode} at corner {args.corner}")
        failing = [row for row in setup if row["slack"] < args.below]
        lines.append(f"mode {mode}, corner {args.corner}: {len(setup)} setup endpoints, "
                     f"{len(failing)} below {args.below:+.3f} ns, worst {min(row['slack'] for row in setup):+.3f} ns")
        lines.append("")
        lines.append(f"| class | worst (ns) | endpoints | TNS (ns) |")
        lines.append(f"|---|---|---|---|")
        groups = {name: [] for name, _ in CLASSES}
        for row in failing:
            groups[path_class(row["startpoint"], row["endpoint"])].append(row)
        for name, _ in CLASSES:
            group = groups[name]
            if not group:
                lines.append(f"| {name} | | 0 | 0.000 |")
                continue
            worst = min(row["slack"] for row in group)
            total = sum(row["slack"] - args.below for row in group)
            lines.append(f"| {name} | {worst:+.3f} | {len(group)} | {total:.3f} |")
        lines.append("")
        for name, _ in CLASSES:
            group = groups[name]
            if not group:
                continue
            ends = {}
            for row in group:
                key = (register(row["startpoint"]), register(row["endpoint"]))
                count, worst = ends.get(key, (0, 0.0))
                ends[key] = (count + 1, min(worst, row["slack"]))
            lines.append(f"{name}:")
            for (start, end), (count, worst) in sorted(ends.items(), key=lambda item: item[1][1])[:args.registers]:
                lines.append(f"  {worst:+.3f} ns  {count:4d}  {start} -> {end}")
        lines.append("")
    lines.append("classes:")
    for name, rule in CLASSES:
        lines.append(f"  {name}: {rule}")
    text = "\n".join(lines) + "\n"
    Path(args.out).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
