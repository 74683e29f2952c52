#!/usr/bin/env python3
import argparse
import csv
import os
import sys

COMPONENTS = [
    # column, sign of its share of the slack, label
    ("launch_clock_arrival", +1, "launch clock"),
    ("clock_to_output", +1, "clock to output"),
    ("data_cell_delay", +1, "data cells"),
    ("data_wire_delay", +1, "data wires"),
    ("capture_clock_arrival", -1, "capture clock"),
    ("library_hold", -1, "library hold"),
    ("uncertainty", -1, "uncertainty"),
    ("crpr", -1, "CRPR"),
]
NEEDED = ["mode", "selection", "endpoint", "startpoint", "slack", "end_edge", "end_slew", "capture_clock_slew",
          "launch_clock_wire", "capture_clock_wire", "data_cells"] + [c for c, _, _ in COMPONENTS]


class Mismatch(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise Mismatch(f"{path} does not exist")
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    missing = [column for column in NEEDED if column not in (reader.fieldnames or [])]
    if missing:
        raise Mismatch(f"{path} is not a hold_paths table: no column {', '.join(missing)}")
    rows = list(reader)
    if not rows:
        raise Mismatch(f"{path} has no paths")
    for row in rows:
        for column, _, _ in COMPONENTS:
            row[column] = float(row[column])
        for column in ("slack", "end_slew", "capture_clock_slew", "launch_clock_wire", "capture_clock_wire"):
            row[column] = float(row[column])
    return rows


def read_nets(path):
    nets_path = os.path.splitext(path)[0] + "_nets.tsv"
    if not os.path.isfile(nets_path):
        raise Mismatch(f"{nets_path} does not exist")
    with open(nets_path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    nets = {}
    for row in csv.DictReader(lines, delimiter="\t"):
        nets.setdefault((row["mode"], row["selection"], row["endpoint"]), []).append(row)
    return nets


def pick(rows, mode, endpoint, edge):
    """The row of this endpoint whose path ends at this edge: its worst, or the one asked for by edge."""
    found = [row for row in rows if row["mode"] == mode and row["endpoint"] == endpoint and row["end_edge"] == edge]
    if not found:
        raise Mismatch(f"no {edge} path to {endpoint} in mode {mode}")
    found.sort(key=lambda row: row["selection"] != "worst")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="hold paths of one set of endpoints in several states of the layout, component by component")
    parser.add_argument("--state", action="append", required=True, help="NAME=TSV, in order; the last is the reference")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--below", type=float, default=0.08, help="also every endpoint under this slack in the reference, ns")
    parser.add_argument("--out")
    args = parser.parse_args()

    states = []
    for item in args.state:
        if "=" not in item:
            parser.error(f"--state {item}: NAME=TSV")
        name, path = item.split("=", 1)
        states.append((name, read_table(path), read_nets(path)))
    if len(states) < 2:
        parser.error("at least two states")
    names = [name for name, _, _ in states]
    reference = states[-1][1]

    worst = sorted((row for row in reference if row["mode"] == args.mode and row["selection"] == "worst"),
                   key=lambda row: row["slack"])
    if not worst:
        raise Mismatch(f"the reference has no worst paths in mode {args.mode}")
    chosen = [row for index, row in enumerate(worst) if index < args.worst or row["slack"] < args.below]
    if worst[-1]["slack"] < args.below:
        raise Mismatch(f"every one of the {len(worst)} endpoints of the reference is under {args.below} ns, so some may be "
                       "missing: report more paths there (HOLD_PATHS)")

    out = []
    emit = out.append
    emit(f"hold paths, mode {args.mode}, states {' -> '.join(names)} (reference {names[-1]})")
    emit(f"endpoints: the {args.worst} worst of the reference and every other under {args.below:+.3f} ns, "
         f"{len(chosen)} in all; each matched on the reference's edge")
    emit("share: what each component gave to the slack change (+ helps hold); the shares add up to the change")
    emit("")

    totals = {pair: {column: 0.0 for column, _, _ in COMPONENTS} for pair in zip(names, names[1:])}
    slack_totals = {pair: 0.0 for pair in totals}
    summary = []
    for rank, row in enumerate(chosen, 1):
        endpoint, edge = row["endpoint"], row["end_edge"]
        matched = [pick(rows, args.mode, endpoint, edge) for _, rows, _ in states]
        emit(f"{rank}. {endpoint} ({edge}), from {row['startpoint']}")
        header = f"   {'component':<22}" + "".join(f"{name:>10}" for name in names)
        header += "".join(f"{'share ' + a[:1] + '>' + b[:1]:>12}" for a, b in zip(names, names[1:]))
        emit(header)
        emit(f"   {'slack':<22}" + "".join(f"{m['slack']:>+10.4f}" for m in matched)
             + "".join(f"{b['slack'] - a['slack']:>+12.4f}" for a, b in zip(matched, matched[1:])))
        for column, sign, label in COMPONENTS:
            line = f"   {label:<22}" + "".join(f"{m[column]:>10.4f}" for m in matched)
            for pair, (a, b) in zip(totals, zip(matched, matched[1:])):
                share = sign * (b[column] - a[column])
                totals[pair][column] += share
                line += f"{share:>+12.4f}"
            emit(line)
        for column, label in (("launch_clock_wire", "  of it launch wires"), ("capture_clock_wire", "  of it capture wires"),
                              ("end_slew", "slew at the end pin"), ("capture_clock_slew", "slew at the clock pin")):
            emit(f"   {label:<22}" + "".join(f"{m[column]:>10.4f}" for m in matched))
        emit(f"   {'cells after register':<22}" + "".join(f"{m['data_cells']:>10}" for m in matched))
        for pair, (a, b) in zip(totals, zip(matched, matched[1:])):
            slack_totals[pair] += b["slack"] - a["slack"]
            total = sum((sign * (b[c] - a[c])) for c, sign, _ in COMPONENTS)
            if abs(total - (b["slack"] - a["slack"])) > 0.0006:
                raise Mismatch(f"{endpoint}: the shares {pair} add up to {total:+.4f}, the slack moved {b['slack'] - a['slack']:+.4f}")

        # nets: data path and the capture clock's last two levels
        emit(f"   {'net':<44}{'role':<15}" + "".join(f"{'um ' + n[:6]:>11}" for n in names)
             + "".join(f"{'fF ' + n[:6]:>11}" for n in names) + "".join(f"{'wire ' + n[:5]:>11}" for n in names))
        net_lists = [nets.get((args.mode, m["selection"], endpoint)) for (_, _, nets), m in zip(states, matched)]
        for name, net_list in zip(names, net_lists):
            if net_list is None:
                raise Mismatch(f"no nets of {endpoint} in the nets file of {name}")
        keyed = [{(n["role"], n["net"]): n for n in net_list} for net_list in net_lists]
        for net in net_lists[-1]:
            if net["role"] not in ("data", "clock_leaf", "clock_previous"):
                continue
            key = (net["role"], net["net"])
            if any(key not in k for k in keyed):
                emit(f"   {net['net'][:43]:<44}{net['role']:<15} not on the path in every state")
                continue
            same = [k[key] for k in keyed]
            emit(f"   {net['net'][:43]:<44}{net['role']:<15}"
                 + "".join(f"{float(n['length_um']):>8.1f} {n['length_source'][0]:1}" + " " for n in same)
                 + "".join(f"{float(n['wire_cap_ff']):>11.2f}" for n in same)
                 + "".join(f"{float(n['wire_delay']):>11.4f}" for n in same))
        # the clock nets whose wire delay moved most between the last two states
        moved = []
        for net in net_lists[-1]:
            if net["role"] not in ("launch_clock", "capture_clock", "clock_leaf", "clock_previous"):
                continue
            key = (net["role"], net["net"])
            if key in keyed[-2]:
                moved.append((float(net["wire_delay"]) - float(keyed[-2][key]["wire_delay"]), net["role"], net["net"]))
        moved.sort(reverse=True)
        for change, role, net in moved[:3]:
            emit(f"   clock wire {names[-2]}->{names[-1]}: {net} ({role}) {change:+.4f} ns")
        emit("")
        summary.append((endpoint, edge, matched, net_lists))

    emit(f"mean share over the {len(chosen)} endpoints (ns)")
    emit(f"   {'component':<22}" + "".join(f"{a[:7] + '>' + b[:7]:>17}" for a, b in totals))
    emit(f"   {'slack':<22}" + "".join(f"{slack_totals[pair] / len(chosen):>+17.4f}" for pair in totals))
    for column, _, label in COMPONENTS:
        emit(f"   {label:<22}" + "".join(f"{totals[pair][column] / len(chosen):>+17.4f}" for pair in totals))

    # each net once over all the chosen paths: did the router lengthen it, and what did each
    # state's parasitics make of it
    emit("")
    emit(f"nets of the {len(chosen)} paths, each counted once: total length and wire capacitance")
    emit(f"   {'group':<16}{'nets':>6}" + "".join(f"{'um ' + n[:7]:>12}" for n in names)
         + "".join(f"{'fF ' + n[:7]:>12}" for n in names) + "".join(f"{'fF/um ' + n[:5]:>12}" for n in names))
    groups = {"data": ("data",), "clock last two": ("clock_leaf", "clock_previous"),
              "clock, all": ("launch_clock", "capture_clock", "clock_leaf", "clock_previous")}
    for group, roles in groups.items():
        seen = {}
        for _, _, _, net_lists in summary:
            keyed = [{n["net"]: n for n in net_list if n["role"] in roles} for net_list in net_lists]
            for net in keyed[-1]:
                if all(net in k for k in keyed):
                    seen[net] = [k[net] for k in keyed]
        if not seen:
            continue
        lengths = [sum(float(v[i]["length_um"]) for v in seen.values()) for i in range(len(names))]
        caps = [sum(float(v[i]["wire_cap_ff"]) for v in seen.values()) for i in range(len(names))]
        emit(f"   {group:<16}{len(seen):>6}" + "".join(f"{x:>12.0f}" for x in lengths) + "".join(f"{x:>12.0f}" for x in caps)
             + "".join(f"{c / l if l else float('nan'):>12.3f}" for c, l in zip(caps, lengths)))
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    try:
        main()
    except Mismatch as problem:
        print(f"hold_compare: {problem}", file=sys.stderr)
        sys.exit(1)
