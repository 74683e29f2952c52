#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

MODES = ("func", "shift", "mbist")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = (("setup", "slow", "max"), ("hold", "fast", "min"))


def fail(message):
    print(f"fill_bound: FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def net_capacitance(path):
    # total capacitance of every net, in fF
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"SPEF file {path} cannot be read")
    units = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}
    scale = None
    names = {}
    totals = {}
    section = None
    with path.open() as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * units[unit.upper()] * 1e3
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: cannot read the line {line.strip()}")
                key = fields[1]
                name = plain(names.get(key, key))
                if scale is None:
                    fail(f"{path} has no *C_UNIT ahead of its nets")
                totals[name] = float(fields[2]) * scale
            elif section == "names" and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = name.strip()
    if not totals:
        fail(f"{path} holds no nets")
    return totals


def compare_nets(arguments):
    before = net_capacitance(arguments.before)
    after = net_capacitance(arguments.after)
    common = sorted(set(before) & set(after))
    if not common:
        fail(f"{arguments.before} and {arguments.after} share no net")
    changes = sorted(((after[name] - before[name], name) for name in common), key=lambda item: -abs(item[0]))
    changed = [item for item in changes if abs(item[0]) > arguments.tolerance]
    total_before = sum(before[name] for name in common)
    total_after = sum(after[name] for name in common)
    ratios = sorted(after[name] / before[name] for name in common if before[name] > 0)
    lines = [
        f"before: {arguments.before} ({len(before)} nets)",
        f"after: {arguments.after} ({len(after)} nets)",
        f"nets in both: {len(common)}, only before: {len(set(before) - set(after))}, only after: {len(set(after) - set(before))}",
        f"total capacitance of the common nets: {total_before:.3f} fF before, {total_after:.3f} fF after ({100 * (total_after / total_before - 1):+.3f}%)",
        f"nets whose capacitance moved by more than {arguments.tolerance} fF: {len(changed)}",
        f"ratio after/before per net: median {ratios[len(ratios) // 2]:.4f}, 5th percentile {ratios[len(ratios) // 20]:.4f},"
        f" 95th percentile {ratios[len(ratios) * 19 // 20]:.4f}",
        "largest changes (fF):",
    ]
    for change, name in changes[: arguments.top]:
        lines.append(f"  {name}\t{before[name]:.3f}\t{after[name]:.3f}\t{change:+.3f}")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text + "\n")


def signoff_slacks(folder):
    # endpoint slacks of a sign-off run from its timing facts, by mode, corner and side
    slacks = {}
    for mode in MODES:
        for corner, full in CORNERS.items():
            facts = pathlib.Path(folder) / "timing" / mode / full / "sta.tsv"
            if not facts.is_file():
                fail(f"{facts} cannot be read")
            ended = False
            for line in facts.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] == "end":
                    ended = True
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    fail(f"{facts}: cannot read the line {line}")
                side, role, pin, slack = fields[1], fields[2], fields[5], float(fields[4])
                group = slacks.setdefault((mode, corner, side), {})
                key = (role, pin)
                group[key] = min(slack, group.get(key, math.inf))
            if not ended:
                fail(f"{facts} was cut short")
    return slacks


def own_slacks(path):
    path = pathlib.Path(path)
    if not path.is_file():
        fail(f"{path} cannot be read")
    slacks = {}
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("mode\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 8:
            fail(f"{path}: cannot read the line {line}")
        mode, corner, side, role, pin, slack = fields[:6]
        group = slacks.setdefault((mode, corner, side), {})
        key = (role, pin)
        group[key] = min(float(slack), group.get(key, math.inf))
    return slacks


def read_state(source):
    path = pathlib.Path(source)
    return signoff_slacks(path) if path.is_dir() else own_slacks(path)


def timing_table(arguments):
    states = []
    for entry in arguments.state:
        name, _, source = entry.partition("=")
        if not source:
            fail(f"state '{entry}' is not NAME=PATH")
        states.append((name, read_state(source)))
    lines = ["| check | mode | corner | " + " | ".join(f"{name} WNS | {name} TNS" for name, _ in states) + " |"]
    lines.append("|" + "---|" * (3 + 2 * len(states)))
    for check, corner, side in CHECKS:
        for mode in MODES:
            row = [check, mode, corner]
            for name, slacks in states:
                group = slacks.get((mode, corner, side))
                if not group:
                    fail(f"state {name} has no {side} slacks of {mode} at {corner}")
                values = list(group.values())
                row.append(f"{min(values):.4f}")
                row.append(f"{sum(value for value in values if value < 0):.4f}")
            lines.append("| " + " | ".join(row) + " |")
    lines.append("")
    lines.append("endpoints timed: " + ", ".join(
        f"{name} {sum(len(group) for group in slacks.values())}" for name, slacks in states))
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text + "\n")


def bounded_table(arguments):
    # the sign-off's slack of each endpoint, moved by what the grounded fill took from that
    # endpoint in the own extraction
    signoff = signoff_slacks(arguments.signoff)
    base = own_slacks(arguments.base)
    filled = own_slacks(arguments.filled)
    lines = ["| check | mode | corner | sign-off WNS | fill's change at that endpoint | bounded WNS | bounded endpoint | largest loss |",
             "|---|---|---|---|---|---|---|---|"]
    failed = []
    for check, corner, side in CHECKS:
        for mode in MODES:
            group = signoff.get((mode, corner, side))
            if not group:
                fail(f"the sign-off has no {side} slacks of {mode} at {corner}")
            own_before = base.get((mode, corner, side), {})
            own_after = filled.get((mode, corner, side), {})
            missing = [key for key in group if key not in own_before or key not in own_after]
            if missing:
                fail(f"{len(missing)} sign-off endpoints of {mode} {corner} {side} are not timed by the own runs "
                     f"(first: {missing[0][1]} {missing[0][0]})")
            bounded = {key: slack + own_after[key] - own_before[key] for key, slack in group.items()}
            worst = min(bounded, key=bounded.get)
            loss = min(own_after[key] - own_before[key] for key in group)
            lines.append(f"| {check} | {mode} | {corner} | {min(group.values()):.4f} | "
                         f"{own_after[worst] - own_before[worst]:+.4f} | {bounded[worst]:.4f} | {worst[1]} | {loss:+.4f} |")
            floor = arguments.setup_min if check == "setup" and mode in arguments.setup_modes else \
                arguments.hold_min if check == "hold" else 0.0
            if bounded[worst] < floor:
                failed.append(f"{check} {mode} {corner} {bounded[worst]:.4f} ns under {floor:.3f} ns at {worst[1]}")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text + "\n")
    for line in failed:
        print(f"fill_bound: FAIL bounded {line}")
    if failed:
        sys.exit(1)


def endpoint_nets(arguments):
    before = net_capacitance(arguments.before_spef)
    after = net_capacitance(arguments.after_spef)
    path = pathlib.Path(arguments.deltas)
    if not path.is_file():
        fail(f"{path} cannot be read")
    lines = ["| endpoint | mode, corner, check | slack before | slack after | change | nets of most added capacitance (fF before, after) |",
             "|---|---|---|---|---|---|"]
    for line in path.read_text().splitlines():
        if line.startswith("#") or line.startswith("modes\t"):
            continue
        fields = line.split("\t")
        if len(fields) != 9:
            fail(f"{path}: cannot read the line {line}")
        modes, corner, side, role, endpoint, slack_before, slack_after, delta, nets = fields
        added = []
        for net in nets.split(","):
            name = plain(net)
            if name not in before or name not in after:
                fail(f"net {name} of {endpoint} is missing from the SPEF files")
            added.append((after[name] - before[name], name))
        added.sort(reverse=True)
        shown = ", ".join(f"{name} ({before[name]:.1f}, {after[name]:.1f})" for _, name in added[: arguments.nets])
        lines.append(f"| {endpoint} | {modes} {corner} {role} | {float(slack_before):.4f} | {float(slack_after):.4f}"
                     f" | {float(delta):+.4f} | {shown} |")
    text = "\n".join(lines)
    print(text)
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    nets = commands.add_parser("nets", help="total capacitance per net of two SPEF files")
    nets.add_argument("before")
    nets.add_argument("after")
    nets.add_argument("--tolerance", type=float, default=0.001, help="fF")
    nets.add_argument("--top", type=int, default=10)
    nets.add_argument("--out")
    nets.set_defaults(run=compare_nets)

    table = commands.add_parser("table", help="setup and hold WNS and TNS per mode and corner")
    table.add_argument("--state", action="append", required=True,
                       help="NAME=PATH, a sign-off output folder or a slacks.tsv of fill_bound.tcl")
    table.add_argument("--out")
    table.set_defaults(run=timing_table)

    bound = commands.add_parser("bound", help="the sign-off's endpoint slacks with the grounded fill's change of each")
    bound.add_argument("--signoff", required=True, help="a sign-off output folder")
    bound.add_argument("--base", required=True, help="slacks.tsv of the own run without fill")
    bound.add_argument("--filled", required=True, help="slacks.tsv of the own run with the fill grounded")
    bound.add_argument("--setup-min", type=float, default=0.0, help="ns, in the modes of --setup-modes")
    bound.add_argument("--setup-modes", nargs="+", default=list(MODES))
    bound.add_argument("--hold-min", type=float, default=0.0, help="ns")
    bound.add_argument("--out")
    bound.set_defaults(run=bounded_table)

    endpoints = commands.add_parser("endpoints", help="endpoints of a deltas.tsv with the nets that gained most")
    endpoints.add_argument("deltas")
    endpoints.add_argument("before_spef")
    endpoints.add_argument("after_spef")
    endpoints.add_argument("--nets", type=int, default=3)
    endpoints.add_argument("--out")
    endpoints.set_defaults(run=endpoint_nets)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
