#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CORNERS = ["typ_1p20V_25C", "slow_1p08V_125C", "fast_1p32V_m40C"]
COLUMNS = [("srams_mw", "SRAMs"), ("clock_mw", "clock network"), ("registers_mw", "registers"),
           ("logic_mw", "other logic"), ("leakage_mw", "leakage"), ("total_mw", "total")]

# the queue writes on port A and reads on port B, each access selected by its memory enable alone
WRITE_STATE = frozenset({"A_MEN", "A_WEN", "!A_REN"})
READ_STATE = frozenset({"B_MEN", "!B_WEN", "B_REN"})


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


# the layout escapes the brackets of flattened names and the simulator also escapes the dots,
# so names are compared without their escapes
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


def counts(values):
    return {key: int(number) for key, number in re.findall(r"\((\w+) (\d+)\)", values)}


# the activity must come from the netlist of this layout, because repair and the clock tree
# number their nets afresh in every run and a stale file still matches most names
def match_nets(run, layout_nets, net_values, out):
    simulated = set(net_values)
    missing = [name for name in layout_nets if plain(name) not in net_values]
    extra = sorted(simulated - {plain(name) for name in layout_nets})
    lines = []
    for name in missing:
        if extra:
            reason = "absent from the activity file, which was simulated on another netlist"
        else:
            reason = "not written by the simulator, although the other nets match"
        lines.append(f"{plain(name)}\t{len(layout_nets[name])}\t{reason}")
    for name in extra:
        lines.append(f"{name}\t0\tin the activity file but not in the layout")
    listing = out / f"{run}.unmatched.tsv"
    listing.unlink(missing_ok=True)
    if lines:
        listing.write_text("net\tpins\treason\n" + "".join(line + "\n" for line in lines))
    pins = sum(len(layout_nets[name]) for name in missing)
    return missing, extra, pins, lines, listing


# the simulator writes the toggles of the nets of the flat netlist, and the timer annotates only pins,
# so the counts of each net are copied onto every pin that it connects
def write_pin_activity(layout_nets, net_values, duration, scope, out):
    instances = {}
    ports = []
    for name, pins in layout_nets.items():
        values = net_values[plain(name)]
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


def access_energies(liberty):
    text = Path(liberty).read_text()
    energies = {}
    for port, state, name in (("A", WRITE_STATE, "write"), ("B", READ_STATE, "read")):
        block = re.search(rf"pin\(\s*{port}_CLK\s*\)(.*?)(?:\bbus\s*\(|\bpin\s*\()", text, re.S)
        if not block:
            cannot_run(f"{liberty} has no pin {port}_CLK")
        for when, energy in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*'
                                       r'values\s*\(\s*"?([\d.eE+-]+)"?\s*\)', block.group(1)):
            if frozenset(re.sub(r"[\s()]", "", when).split("&")) == state:
                energies[name] = float(energy) * 1e-12
        if name not in energies:
            cannot_run(f"{liberty}: no {name} energy on {port}_CLK")
    return energies


def parse_report(text, run):
    rows = {"power": {}, "macros": {}, "unannotated": []}
    for line in text.splitlines():
        fields = line.split()
        if line.startswith(f"POWER {run} ") and len(fields) == 8 and fields[3] in GROUPS:
            rows["power"].setdefault(fields[2], {})[fields[3]] = [float(value) * 1000.0 for value in fields[4:8]]
        elif line.startswith(f"MACRO {run} ") and len(fields) == 7:
            rows["macros"].setdefault(fields[2], {})[fields[3]] = [float(value) * 1000.0 for value in fields[4:7]]
        elif line.startswith(f"ANNOTATION {run} ") and len(fields) == 4:
            rows["annotation"] = (int(fields[2]), int(fields[3]))
        elif line.startswith(f"UNANNOTATED {run} ") and len(fields) == 3:
            rows["unannotated"].append(fields[2])
    if "annotation" not in rows:
        cannot_run(f"the power report of {run} has no annotation count")
    for corner in CORNERS:
        missing = [group for group in GROUPS if group not in rows["power"].get(corner, {})]
        if missing:
            cannot_run(f"the power report of {run} at {corner} lacks {missing}")
        if corner not in rows["macros"]:
            cannot_run(f"the power report of {run} at {corner} has no SRAM")
    return rows


parser = argparse.ArgumentParser(description="power of bench runs on the routed block in one run of the timer")
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--spef", help="typical parasitics; extracted with the platform's rules when not given")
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
layout_pins = sum(len(pins) for pins in layout_nets.values())

# activity of each run, net by net
runs = []
unmatched = False
for item in arguments.activity:
    run, _, saif = item.partition("=")
    if not run or not saif:
        cannot_run(f"--activity {item}: expected RUN=SAIF")
    duration, net_values = read_saif(saif, arguments.scope)
    missing, extra, pins, lines, listing = match_nets(run, layout_nets, net_values, out)
    print(f"{run}: {saif}, {duration / 1000:.1f} ns, {len(layout_nets) - len(missing)} of {len(layout_nets)} "
          f"layout nets ({layout_pins - pins} of {layout_pins} pins) found among {len(net_values)} simulated nets")
    if missing or extra:
        unmatched = True
        print(f"FAIL {run}: {len(missing)} layout nets with {pins} pins have no activity and {len(extra)} simulated "
              f"nets are not in the layout, all listed in {listing}")
        for line in lines[:20]:
            print(f"  {line}")
        continue
    pin_saif = out / f"{run}.pins.saif"
    write_pin_activity(layout_nets, net_values, duration, arguments.scope, pin_saif)
    runs.append((run, pin_saif, duration, net_values))
if unmatched:
    sys.exit(1)
if len(runs) < 2:
    cannot_run("two runs or more are needed for the comparison")

# one timer run for every workload and corner
environment = dict(os.environ, POWER_DEF=arguments.layout_def, POWER_SPEF=arguments.spef or "",
                   POWER_SCOPE=arguments.scope, POWER_OUT=str(out),
                   POWER_RUNS=" ".join(f"{run} {saif}" for run, saif, _, _ in runs))
command = ["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", "scripts/power.tcl"]
timer = subprocess.run(command, env=environment, capture_output=True, text=True)
(out / "power.log").write_text(timer.stdout + timer.stderr)
if timer.returncode != 0:
    cannot_run(f"openroad stopped:\n{timer.stdout[-3000:]}{timer.stderr[-2000:]}")
liberties = dict(re.findall(r"^LIBERTY (\S+) (\S+)$", timer.stdout, re.M))
if sorted(liberties) != sorted(CORNERS):
    cannot_run(f"the timer named SRAM views for {sorted(liberties)}, not for {CORNERS}")
energies = {corner: access_energies(liberties[corner]) for corner in CORNERS}

# enables and clock of each SRAM
macro_nets = {}
for name, pins in layout_nets.items():
    for instance, pin in pins:
        if pin in ("A_MEN", "B_MEN", "A_CLK"):
            macro_nets.setdefault(plain(instance), {})[pin] = plain(name)

failures = []
table = ["\t".join(["run", "corner", "window_ns", "pins_annotated", "pins_unannotated"]
                   + [key for key, _ in COLUMNS] + ["internal_mw", "switching_mw"])]
macro_table = ["\t".join(["run", "corner", "instance", "writes_per_us", "reads_per_us", "access_mw", "macro_mw"])]
totals = {}
for run, _, duration, net_values in runs:
    rows = parse_report(timer.stdout, run)
    annotated, unannotated = rows["annotation"]
    if annotated == 0:
        cannot_run(f"no pin took the activity of {run}")
    if unannotated or rows["unannotated"]:
        listing = out / f"{run}.unannotated.txt"
        listing.write_text("".join(f"{pin}\tin the pin activity file but not matched by the timer\n"
                                   for pin in rows["unannotated"]))
        failures.append(f"{run}: {unannotated} pins without activity, listed in {listing}")

    for corner in CORNERS:
        power = rows["power"][corner]
        if power["Pad"][3] != 0.0:
            cannot_run(f"{run} at {corner} has pad power, which the table has no column for")
        dynamic = {group: power[group][0] + power[group][1] for group in GROUPS}
        values = {"srams_mw": dynamic["Macro"], "clock_mw": dynamic["Clock"], "registers_mw": dynamic["Sequential"],
                  "logic_mw": dynamic["Combinational"], "leakage_mw": power["Total"][2], "total_mw": power["Total"][3]}
        totals[(run, corner)] = values["total_mw"]
        table.append("\t".join([run, corner, f"{duration / 1000:.1f}", str(annotated), str(unannotated)]
                               + [f"{values[key]:.3f}" for key, _ in COLUMNS]
                               + [f"{power['Total'][0]:.3f}", f"{power['Total'][1]:.3f}"]))

        # each access at the Liberty's full energy, from the enable's share of clock cycles
        for instance, (internal, switching, leakage) in sorted(rows["macros"][corner].items()):
            nets = macro_nets.get(instance)
            if not nets or len(nets) != 3:
                cannot_run(f"{instance} has no nets on A_MEN, B_MEN and A_CLK in the layout")
            clock = counts(net_values[nets["A_CLK"]])
            frequency = clock["TC"] / 2 / (duration * 1e-12)
            writes = frequency * counts(net_values[nets["A_MEN"]])["T1"] / duration
            reads = frequency * counts(net_values[nets["B_MEN"]])["T1"] / duration
            access = (writes * energies[corner]["write"] + reads * energies[corner]["read"]) * 1000.0
            macro_table.append("\t".join([run, corner, instance, f"{writes / 1e6:.2f}", f"{reads / 1e6:.2f}",
                                          f"{access:.3f}", f"{internal + switching + leakage:.3f}"]))
            if internal < 0.99 * access:
                failures.append(f"{run} {corner} {instance}: {internal:.3f} mW internal power against {access:.3f} mW "
                                f"of writes and reads at the Liberty's energy")

(out / "power.tsv").write_text("\n".join(table) + "\n")
(out / "macros.tsv").write_text("\n".join(macro_table) + "\n")

# table for the documents
names = [run for run, _, _, _ in runs]
rst = [".. list-table::", "   :header-rows: 1", "", "   * - corner", "     - run"]
rst += [f"     - {label} (mW)" for _, label in COLUMNS]
for line in table[1:]:
    fields = dict(zip(table[0].split("\t"), line.split("\t")))
    rst += [f"   * - {fields['corner']}", f"     - ``+test={fields['run']}``"]
    rst += [f"     - {float(fields[key]):.{3 if key == 'leakage_mw' else 1}f}" for key, _ in COLUMNS]
(out / "power.rst").write_text("\n".join(rst) + "\n")
print("\n".join(table))

first = names[0]
for corner in CORNERS:
    heavier = [run for run in names[1:] if totals[(run, corner)] >= totals[(first, corner)]]
    if heavier:
        failures.append(f"{first} draws {totals[(first, corner)]:.3f} mW at {corner}, not more than "
                        + ", ".join(f"{run} at {totals[(run, corner)]:.3f} mW" for run in heavier))
if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
print(f"PASS every pin annotated, every SRAM access at its full energy, {first} draws more than "
      + ", ".join(names[1:]) + " at " + ", ".join(CORNERS))
