#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def cannot_run(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def read_def_nets(path):
    text = Path(path).read_text()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        cannot_run(f"{path} has no NETS section")
    nets = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = head[2:].split(None, 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return nets


def plain(name):
    return name.replace("\\", "")


def read_saif(path, scope):
    path = Path(path)
    if not path.is_file():
        cannot_run(f"no activity file {path}")
    duration = None
    stack = []
    nets = {}
    target = scope.split("/")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(INSTANCE"):
            stack.append(line.split(None, 1)[1])
        elif line == "(NET":
            stack.append("(NET")
        elif line == ")":
            if stack:
                stack.pop()
        elif stack and stack[-1] == "(NET" and stack[:-1] == target:
            match = re.fullmatch(r"\((\S+)((?:\s*\(\w+ \d+\))+)\)", line)
            if not match:
                cannot_run(f"{path}:{number}: unreadable net entry: {line[:120]}")
            nets[plain(match.group(1))] = match.group(2).strip()
    if duration is None or not nets:
        cannot_run(f"{path}: no duration or no nets under {scope}")
    return duration, nets


# the simulator writes the toggles of the nets of the flat netlist, and the timer annotates only pins,
# so the counts of each net are copied onto every pin that it connects
def write_pin_activity(layout_nets, saif, scope, out):
    duration, net_values = read_saif(saif, scope)
    instances = {}
    ports = []
    matched = 0
    for name, pins in layout_nets.items():
        values = net_values.get(plain(name))
        if values is None:
            continue
        matched += 1
        for instance, pin in pins:
            if instance == "PIN":
                ports.append((pin, values))
            else:
                instances.setdefault(instance, []).append((pin, values))
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )",
             "(TIMESCALE 1 ps)", f"(DURATION {duration})"]
    for level in scope.split("/"):
        lines.append(f"(INSTANCE {level}")
    lines.append("(NET")
    lines += [f"({pin} {values})" for pin, values in ports]
    lines.append(")")
    for instance, pins in instances.items():
        lines += [f"(INSTANCE {instance}", "(NET"]
        lines += [f"({pin} {values})" for pin, values in pins]
        lines += [")", ")"]
    lines += [")"] * len(scope.split("/"))
    lines.append(")")
    Path(out).write_text("\n".join(lines) + "\n")
    return duration, matched, len(net_values)


def parse_report(text, run):
    rows = {}
    for line in text.splitlines():
        fields = line.split()
        if line.startswith(f"POWER {run} ") and len(fields) >= 7 and fields[2] in GROUPS:
            rows[fields[2]] = [float(value) * 1000.0 for value in fields[3:7]]
        if line.startswith(f"ANNOTATION {run} ") and len(fields) == 4:
            rows["annotation"] = (int(fields[2]), int(fields[3]))
    missing = [group for group in GROUPS + ["annotation"] if group not in rows]
    if missing:
        cannot_run(f"the power report of {run} lacks {missing}")
    return rows


parser = argparse.ArgumentParser(description="power of bench runs on the routed block in one run of the timer")
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--spef", help="parasitics; extracted with the platform's rules when not given")
parser.add_argument("--activity", action="append", required=True, metavar="RUN=SAIF",
                    help="net activity of a run; the first run must draw more than every other")
parser.add_argument("--scope", default="power_window_tb/bench/dut")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True, help="folder of the results")
arguments = parser.parse_args()

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
if not Path(arguments.layout_def).is_file():
    cannot_run(f"no layout {arguments.layout_def}")
layout_nets = read_def_nets(arguments.layout_def)

runs = []
for item in arguments.activity:
    run, _, saif = item.partition("=")
    if not run or not saif:
        cannot_run(f"--activity {item}: expected RUN=SAIF")
    pin_saif = out / f"{run}.pins.saif"
    duration, matched, simulated = write_pin_activity(layout_nets, saif, arguments.scope, pin_saif)
    print(f"{run}: {saif}, {duration / 1000:.1f} ns, {matched} of {len(layout_nets)} layout nets "
          f"found among {simulated} simulated nets")
    runs.append((run, pin_saif, duration))

if len(runs) < 2:
    cannot_run("two runs or more are needed for the comparison")

environment = dict(os.environ, POWER_DEF=arguments.layout_def, POWER_SPEF=arguments.spef or "",
                   POWER_SCOPE=arguments.scope, POWER_RUNS=" ".join(f"{run} {saif}" for run, saif, _ in runs))
command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", "scripts/power.tcl"]
timer = subprocess.run(command, env=environment, capture_output=True, text=True)
(out / "power.log").write_text(timer.stdout + timer.stderr)
if timer.returncode != 0:
    cannot_run(f"openroad stopped:\n{timer.stdout[-3000:]}{timer.stderr[-2000:]}")

header = ["run", "window_ns", "pins_with_activity_pct", "total_mw", "internal_mw", "switching_mw", "leakage_mw",
          "sequential_mw", "combinational_mw", "clock_mw", "macro_mw"]
lines = ["\t".join(header)]
totals = {}
for run, _, duration in runs:
    rows = parse_report(timer.stdout, run)
    annotated, unannotated = rows["annotation"]
    if annotated == 0:
        cannot_run(f"no pin took the activity of {run}")
    share = 100.0 * annotated / max(annotated + unannotated, 1)
    total = rows["Total"]
    totals[run] = total[3]
    lines.append("\t".join([run, f"{duration / 1000:.1f}", f"{share:.1f}"]
                           + [f"{value:.3f}" for value in (total[3], total[0], total[1], total[2])]
                           + [f"{rows[group][3]:.3f}" for group in ("Sequential", "Combinational", "Clock", "Macro")]))
(out / "power.tsv").write_text("\n".join(lines) + "\n")
print("\n".join(lines))

first = runs[0][0]
heavier = [run for run in totals if run != first and totals[run] >= totals[first]]
if heavier:
    print(f"FAIL {first} draws {totals[first]:.3f} mW, not more than "
          + ", ".join(f"{run} at {totals[run]:.3f} mW" for run in heavier))
    sys.exit(1)
print(f"PASS {first} draws more than " + ", ".join(run for run in totals if run != first))
