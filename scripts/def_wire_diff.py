#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

NUMBER = re.compile(r"-?\d+$")
NAME = re.compile(r"[A-Za-z_][\w.\[\]\\$/]*$")
ELEMENT_OPTIONS = {"SHAPE", "MASK", "STYLE"}


def fail(message):
    print(f"def_wire_diff: FAIL {message}", file=sys.stderr)
    sys.exit(1)


class Statement:
    def __init__(self, path, tokens):
        self.path = path
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position][0] if position < len(self.tokens) else None

    def take(self, pattern=None):
        if self.index >= len(self.tokens):
            self.error("statement ends early")
        token = self.tokens[self.index][0]
        if pattern is not None and not re.match(pattern, token):
            self.error(f"unexpected '{token}'")
        self.index += 1
        return token

    def error(self, message):
        position = min(self.index, len(self.tokens) - 1)
        fail(f"{self.path}:{self.tokens[position][1]}: cannot read the net statement, {message}")


# statements of one section, each from its dash to its closing semicolon, with line numbers
def statements(path, lines, name):
    header = re.compile(rf"{name} (\d+) ;$")
    starts = [number for number, line in enumerate(lines) if header.match(line)]
    ends = [number for number, line in enumerate(lines) if line == f"END {name}"]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path} has no single {name} section")
    declared = int(header.match(lines[starts[0]]).group(1))
    found = []
    tokens = []
    for number in range(starts[0] + 1, ends[0]):
        words = lines[number].split()
        if not words:
            continue
        if not tokens and words[0] != "-":
            fail(f"{path}:{number + 1}: line outside a net statement: {lines[number].strip()}")
        for word in words:
            tokens.append((word, number + 1))
            if word == ";":
                found.append(Statement(path, tokens))
                tokens = []
    if tokens:
        fail(f"{path}:{tokens[0][1]}: net statement without its semicolon")
    if len(found) != declared:
        fail(f"{path} declares {declared} {name} and holds {len(found)}")
    return found


def point(statement, last):
    statement.take(r"\($")
    values = []
    for axis in range(2):
        token = statement.take(r"(-?\d+|\*)$")
        if token == "*":
            if last is None:
                statement.error("'*' without a point before it")
            values.append(last[axis])
        else:
            values.append(int(token))
    extension = statement.take(NUMBER.pattern) if statement.peek() != ")" else ""
    statement.take(r"\)$")
    return values[0], values[1], extension


# one routing element, from its layer to the next NEW, option or end, as shapes in absolute
# coordinates; a path of several points is cut into its segments, so that wiring written in
# another order still compares equal
def element(statement, shapes):
    layer = statement.take(NAME.pattern)
    options = []
    while True:
        token = statement.peek()
        if token == "TAPER":
            options.append(statement.take())
        elif token in ("TAPERRULE", "STYLE"):
            options.append(statement.take() + " " + statement.take())
        elif token is not None and NUMBER.match(token):
            options.append("width " + statement.take())
        elif token == "+" and statement.peek(1) in ELEMENT_OPTIONS:
            statement.take()
            options.append(statement.take() + " " + statement.take())
        else:
            break
    options = tuple(options)
    last = None
    drawn = 0
    while True:
        token = statement.peek()
        if token == "(":
            here = point(statement, last)
            if last is not None:
                shapes[(layer, options, "wire", min(last, here), max(last, here))] += 1
                drawn += 1
            last = here
        elif token == "RECT":
            statement.take()
            statement.take(r"\($")
            box = [int(statement.take(NUMBER.pattern)) for _ in range(4)]
            statement.take(r"\)$")
            if last is None:
                statement.error("RECT without a point before it")
            shapes[(layer, options, "rect", last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3])] += 1
            drawn += 1
        elif token == "VIRTUAL":
            statement.take()
            here = point(statement, last)
            if last is None:
                statement.error("VIRTUAL without a point before it")
            shapes[(layer, options, "virtual", last, here)] += 1
            drawn += 1
            last = here
        elif token in ("NEW", ";", "+"):
            break
        elif token is not None and NAME.match(token):
            via = statement.take()
            if last is None:
                statement.error(f"via {via} without a point")
            shapes[(layer, "via", via, last)] += 1
            drawn += 1
        else:
            statement.error(f"unexpected '{token}'")
    if last is None:
        statement.error(f"element on {layer} without a point")
    if not drawn:
        shapes[(layer, options, "point", last)] += 1


def parse_net(statement):
    statement.take(r"-$")
    name = statement.take()
    pins = []
    while statement.peek() == "(":
        statement.take()
        instance = statement.take()
        pin = statement.take()
        if statement.peek() == "+":
            statement.take()
            statement.take(r"SYNTHESIZED$")
        statement.take(r"\)$")
        pins.append((instance, pin))
    attributes = {}
    shapes = Counter()
    while statement.peek() != ";":
        statement.take(r"\+$")
        keyword = statement.take()
        if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            if keyword == "SHIELD":
                keyword += " " + statement.take()
            element(statement, shapes)
            while statement.peek() == "NEW":
                statement.take()
                element(statement, shapes)
        elif keyword in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN"):
            attributes[keyword] = statement.take()
        else:
            statement.index -= 1
            statement.error(f"unknown net option '{keyword}'")
    statement.take(r";$")
    return name, tuple(sorted(pins)), attributes, shapes


def read_nets(path):
    lines = Path(path).read_text().splitlines()
    nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(path, lines, section):
            name, pins, attributes, shapes = parse_net(statement)
            key = f"{name} (special)" if section == "SPECIALNETS" else name
            if key in nets:
                fail(f"{path} holds net {name} twice")
            nets[key] = (pins, attributes, shapes)
    if not any(shapes for _, _, shapes in nets.values()):
        fail(f"{path} holds no wired net")
    return nets


def main():
    parser = argparse.ArgumentParser(description="nets whose wiring or pins differ between two DEF files")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--routed", required=True, help="the nets that the route stage took, one per line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.old, args.new, args.routed):
        if not Path(path).is_file():
            fail(f"{path} does not exist")
    routed = {line.strip() for line in Path(args.routed).read_text().splitlines() if line.strip()}
    if not routed:
        fail(f"{args.routed} names no net")
    old = read_nets(args.old)
    new = read_nets(args.new)

    rows = []
    for name in sorted(set(old) | set(new)):
        if name not in old:
            state = "added, wired" if new[name][2] else "added, no wire"
        elif name not in new:
            state = "removed"
        else:
            wiring = old[name][2] != new[name][2]
            pins = old[name][0] != new[name][0]
            other = old[name][1] != new[name][1]
            if not (wiring or pins or other):
                if name in routed:
                    rows.append((name, "unchanged", "routed"))
                continue
            state = ", ".join(label for label, changed in (("wiring", wiring), ("pins", pins), ("options", other))
                              if changed)
        rows.append((name, state, "routed" if name in routed else "not routed"))
    missing = sorted(name for name in routed if name not in new)
    if missing:
        fail(f"{len(missing)} routed nets are missing from {args.new}, first {missing[0]}")

    counts = Counter(state for _, state, _ in rows)
    wired = sum(1 for _, state, _ in rows if state.startswith("wiring") or state == "added, wired")
    outside = [name for name, state, listed in rows if listed == "not routed"]
    with open(args.out, "w") as report:
        report.write("net\tchange\troute stage\n")
        for row in rows:
            report.write("\t".join(row) + "\n")
        report.write(f"\nnets_old {len(old)}\nnets_new {len(new)}\nnets_routed {len(routed)}\n")
        for state, count in sorted(counts.items()):
            report.write(f"nets {state}: {count}\n")
        report.write(f"nets_wiring_changed {wired}\n")
    print(Path(args.out).read_text(), end="")

    # the revision may change only what the route stage took
    if outside:
        fail(f"nets changed outside the route stage's list: {len(outside)}, first {outside[0]}")
    print(f"def_wire_diff: PASS {wired} nets with new wiring, {len(routed)} routed")


if __name__ == "__main__":
    main()
