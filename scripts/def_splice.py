#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"def_splice: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;\n", text, flags=re.M)
    end = re.search(rf"^END {name}\n", text, flags=re.M)
    if not start or not end or end.start() < start.end():
        fail(f"{path} has no {name} section")
    return start, end


def section_text(text, name, path):
    start, end = section(text, name, path)
    return text[start.start():end.end()]


# net blocks by name, each from its dash to its closing semicolon
def net_blocks(text, path):
    start, end = section(text, "NETS", path)
    body = text[start.end():end.start()]
    blocks = {}
    for block in re.findall(r"^ *- .*?;\n", body, flags=re.M | re.S):
        name = block.split()[1]
        if name in blocks:
            fail(f"{path} holds net {name} twice")
        blocks[name] = block
    if not blocks:
        fail(f"{path} holds no net")
    return start, end, blocks


def pins(block):
    head = block.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="put the wiring of the routed nets of a scratch layout into the "
                                     "layout it was made from")
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="file with one routed net per line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Path(args.base).read_text()
    routed = Path(args.routed).read_text()
    names = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    if not names:
        fail(f"{args.nets} names no net")

    # the scratch layout must use the base's vias, or its wiring would name vias the base lacks
    if section_text(base, "VIAS", args.base) != section_text(routed, "VIAS", args.routed):
        fail("the scratch layout defines vias that the base does not")

    start, end, base_blocks = net_blocks(base, args.base)
    _, _, routed_blocks = net_blocks(routed, args.routed)
    spliced = dict(base_blocks)
    for name in names:
        if name not in base_blocks or name not in routed_blocks:
            fail(f"net {name} is missing from {args.base if name not in base_blocks else args.routed}")
        if pins(base_blocks[name]) != pins(routed_blocks[name]):
            fail(f"net {name} has other pins in the scratch layout")
        connections = len(pins(routed_blocks[name]))
        if connections > 1 and "+ ROUTED" not in routed_blocks[name]:
            fail(f"net {name} has {connections} pins and no wiring in the scratch layout")
        spliced[name] = routed_blocks[name]
    body = "".join(spliced[name] for name in base_blocks)
    text = base[:start.end()] + body + base[end.start():]

    # the layout's DEF lists its pins by name, the supply pins first, while the start's database
    # added the supply pins after the signal pins when the grid was built; the supply pins go last
    # again, so that the database read from this file, and the views written from it, keep the
    # start's pin order
    pins_start, pins_end = section(text, "PINS", args.out)
    pin_blocks = re.findall(r"^ *- .*?;\n", text[pins_start.end():pins_end.start()], flags=re.M | re.S)
    if "".join(pin_blocks) != text[pins_start.end():pins_end.start()]:
        fail(f"the PINS section of {args.base} cannot be read pin by pin")
    supply = [block for block in pin_blocks if "+ SPECIAL" in block.split(";")[0].split("\n")[0]]
    if not supply:
        fail(f"{args.base} has no supply pin")
    ordered = [block for block in pin_blocks if block not in supply] + supply
    text = text[:pins_start.end()] + "".join(ordered) + text[pins_end.start():]
    Path(args.out).write_text(text)
    print(f"def_splice: PASS {len(names)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
