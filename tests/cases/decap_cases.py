#!/usr/bin/env python3
import argparse
import re
import sys


def place(arguments):
    with open(arguments.layout_def) as source:
        text = source.read()
    start = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"{arguments.layout_def} has no COMPONENTS section")
    lines = text[start.end():end].split("\n")
    filler = re.compile(r"^(\s*- )(\S+) (sg13g2_fill_[48]) (\+ SOURCE DIST )?\+ PLACED \( (\d+) (\d+) \) (\S+) ;$")
    candidates = {"sg13g2_fill_4": [], "sg13g2_fill_8": []}
    for index, line in enumerate(lines):
        found = filler.match(line)
        if found:
            candidates[found.group(3)].append(index)

    # a decap_4 takes the place of a fill_4 exactly, and a decap_8 that of a fill_8 with a fill_1 beside it
    added = 0
    for master, decap in (("sg13g2_fill_4", "sg13g2_decap_4"), ("sg13g2_fill_8", "sg13g2_decap_8")):
        chosen = candidates[master]
        if len(chosen) < arguments.count:
            sys.exit(f"{arguments.layout_def} has only {len(chosen)} {master} cells")
        step = len(chosen) // arguments.count
        for number, index in enumerate(chosen[::step][:arguments.count]):
            indent, _, _, source, x, y, orient = filler.match(lines[index]).groups()
            source = source or ""
            name = f"DECAP_{decap[-1]}_{number}"
            lines[index] = f"{indent}{name} {decap} {source}+ PLACED ( {x} {y} ) {orient} ;"
            if decap == "sg13g2_decap_8":
                lines[index] += f"\n{indent}{name}_FILL sg13g2_fill_1 {source}+ PLACED ( {int(x) + 3360} {y} ) {orient} ;"
                added += 1
    count = int(start.group(1)) + added
    text = text[:start.start()] + f"COMPONENTS {count} ;" + "\n".join(lines) + text[end:]
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"{arguments.count} sg13g2_decap_4 and {arguments.count} sg13g2_decap_8 in place of fillers, "
          f"{count} components")


def cut_power(arguments):
    with open(arguments.power) as source:
        lines = source.readlines()
    keep = lines[:1] + lines[1::2]
    with open(arguments.output, "w") as target:
        target.writelines(keep)
    print(f"{len(keep) - 1} of {len(lines) - 1} power rows kept")


def drop_cell(arguments):
    with open(arguments.table) as source:
        lines = source.readlines()
    keep = [line for line in lines if line.split("\t")[0] != arguments.cell]
    if len(keep) == len(lines):
        sys.exit(f"{arguments.table} has no row of {arguments.cell}")
    with open(arguments.output, "w") as target:
        target.writelines(keep)
    print(f"{len(lines) - len(keep)} rows of {arguments.cell} dropped")


def strip_decap(arguments):
    with open(arguments.layout_def) as source:
        text = source.read()
    start = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    end = text.find("\nEND COMPONENTS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"{arguments.layout_def} has no COMPONENTS section")
    lines = text[start.end():end].split("\n")
    decap = re.compile(r"^\s*- (\S+) sg13g2_decap_\d+ ")
    names = {found.group(1) for found in map(decap.match, lines) if found}
    if not names:
        sys.exit(f"{arguments.layout_def} holds no decap cell")
    kept = [line for line in lines if not decap.match(line)]
    count = int(start.group(1)) - len(names)
    with open(arguments.output_def, "w") as target:
        target.write(text[:start.start()] + f"COMPONENTS {count} ;" + "\n".join(kept) + text[end:])
    with open(arguments.power) as source:
        rows = source.readlines()
    with open(arguments.output_power, "w") as target:
        target.writelines(row for row in rows if row.split("\t")[0].replace("\\", "") not in names)
    print(f"{len(names)} decap cells taken out of the layout and the power file")


parser = argparse.ArgumentParser(description="Inputs of the decap report: a routed DEF with decap cells in place of "
                                             "fillers, a power file with every second row left out, a capacitance "
                                             "table without a cell, and a layout and power file without their decap.")
commands = parser.add_subparsers(dest="case", required=True)
command = commands.add_parser("place")
command.add_argument("layout_def")
command.add_argument("output")
command.add_argument("--count", type=int, default=40, help="decap cells of each master")
command.set_defaults(run=place)
command = commands.add_parser("cut-power")
command.add_argument("power")
command.add_argument("output")
command.set_defaults(run=cut_power)
command = commands.add_parser("drop-cell")
command.add_argument("table")
command.add_argument("cell")
command.add_argument("output")
command.set_defaults(run=drop_cell)
command = commands.add_parser("strip-decap")
command.add_argument("layout_def")
command.add_argument("power")
command.add_argument("output_def")
command.add_argument("output_power")
command.set_defaults(run=strip_decap)
arguments = parser.parse_args()
arguments.run(arguments)
