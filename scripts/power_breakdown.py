#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
GATE_MASTER = "sg13g2_slgcp_1"
FLOP = re.compile(r"^sg13g2_\w*df\w*$")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK"}
UNITS = ["vector_in", "accumulator", "queue", "head_window", "collar", "domain", "merge_tree", "timeline",
         "realign", "status", "tap", "mbist", "reset_sync", "top"]
SRAM_CLOCKS = [("A", "A_CLK", "A_MEN", "A_WEN", "A_REN"), ("B", "B_CLK", "B_MEN", "B_WEN", "B_REN"),
               ("A_BIST", "A_BIST_CLK", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"),
               ("B_BIST", "B_BIST_CLK", "B_BIST_MEN", "B_BIST_WEN", "B_BIST_REN")]


def fail(message):
    print(f"power_breakdown: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    if not Path(path).is_file():
        fail(f"no layout {path}")
    text = Path(path).read_text()
    components = {}
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = text.find("\nEND COMPONENTS")
    if not start or end < 0:
        fail(f"{path} has no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start.end():end], re.M):
        components[plain(match.group(1))] = match.group(2)
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        fail(f"{path} has no NETS section")
    pin_net = {}
    net_pins = {}
    for statement in text[start.end():end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- "):
            continue
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        name = plain(head[2:].split(None, 1)[0])
        pins = [(plain(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        net_pins[name] = pins
        for pin in pins:
            pin_net[pin] = name
    return components, pin_net, net_pins


def read_saif(path):
    if not Path(path).is_file():
        fail(f"no activity file {path}")
    duration = None
    nets = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if line.startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        elif line.startswith("(") and "(T0 " in line:
            match = re.fullmatch(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)", line)
            if not match:
                fail(f"{path}:{number}: unreadable net entry: {line[:120]}")
            nets[plain(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(5)))
    if duration is None or "clk" not in nets:
        fail(f"{path}: no duration or no clk net")
    return duration, nets


def read_instances(path):
    if not Path(path).is_file():
        fail(f"no instance power {path}")
    rows = {}
    with open(path) as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            try:
                rows[row["instance"]] = (row["master"], float(row["internal_w"]) * 1e3, float(row["switching_w"]) * 1e3,
                                         float(row["leakage_w"]) * 1e3)
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: unreadable row {row}")
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_register_clock(path):
    if not Path(path).is_file():
        fail(f"no register clock power {path}")
    with open(path) as channel:
        try:
            return {row["instance"]: float(row["internal_w"]) * 1e3 for row in csv.DictReader(channel, delimiter="\t")}
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: unreadable row")


def synthesized_names(path):
    if not Path(path).is_file():
        fail(f"no synthesized netlist {path}")
    return {plain(name) for name in re.findall(r"^\s*\w+\s+(\\?\S+)\s*\(", Path(path).read_text(), re.M)}


def unit_of(name):
    match = re.match(r"g_domain\[\d+\]\.u_domain\.u_(vector_in|accumulator|queue|head_window|collar|sram_low|sram_high)\.", name)
    if match:
        return "sram" if match.group(1).startswith("sram") else match.group(1)
    if name.startswith("g_domain["):
        return "domain"
    match = re.match(r"u_(merge_tree|timeline|realign|status|tap|mbist|reset_sync)\.", name)
    return match.group(1) if match else "top"


def added_kind(name, master):
    leaf = name.rsplit(".", 1)[-1]
    if master == SRAM_MASTER:
        return None
    for kind, pattern in (("clock tree", r"clk_(trunk|tap|macro_branch)\w*|clkbuf_\w+"), ("hold", r"hold\d+"),
                          ("spares", r"spare_\w+"), ("port buffers", r"(input|output)\d+|\w+_(input|output)\d*"),
                          ("decap, fill, taps and diodes", r"(decap|FILLER|TAP|PHY|ANTENNA)\w*"),
                          ("repair", r"(rebuffer|fanout|load_slew|max_cap|remap|split|wire|max_length)\w*")):
        if re.fullmatch(pattern, leaf):
            return kind
    return "other"


def tree_level(name, master):
    if re.match(r"clk_trunk", name):
        return "trunk"
    if re.match(r"clk_macro_branch", name):
        return "macro branches with delay cells"
    if re.match(r"clk_tap", name):
        return "branches to the taps with delay cells"
    if name.startswith("clkbuf_leaf"):
        return "leaf buffers"
    if name.startswith("clkbuf_"):
        return "tree buffers above the leaves"
    if master == GATE_MASTER:
        return "clock gates"
    return None


def bank_of(name):
    name = re.sub(r"\$\w+$", "", name)
    name = re.sub(r"g_domain\[\d+\]", "g_domain[*]", name)
    return re.sub(r"\[\d+\]", "[]", name)


def liberty_idle_energies(liberty):
    text = Path(liberty).read_text()
    energies = {}
    for port, clock, men, wen, ren in SRAM_CLOCKS:
        block = re.search(rf"pin\(\s*{clock}\s*\)(.*?)(?:\bbus\s*\(|\bpin\s*\()", text, re.S)
        if not block:
            fail(f"{liberty} has no pin {clock}")
        for when, energy in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*'
                                       r'values\s*\(\s*"?([\d.eE+-]+)"?\s*\)', block.group(1)):
            state = frozenset(re.sub(r"[\s()]", "", when).split("&"))
            energies[(clock, state)] = float(energy)
    return energies


def pin_level(pin_net, nets, instance, pin, duration):
    net = pin_net.get((instance, pin))
    if net is None:
        fail(f"{instance}/{pin} has no net in the layout")
    if net not in nets:
        fail(f"net {net} of {instance}/{pin} has no activity")
    return net, nets[net][1] / duration


parser = argparse.ArgumentParser(description="where the power of a routed layout goes, by unit, clock level and register")
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--synth", required=True, help="synthesized netlist, whose instances the layout did not add")
parser.add_argument("--spef", required=True, help="typical parasitics of the layout")
parser.add_argument("--activity", action="append", required=True, metavar="RUN=NETS.saif:PINS.saif")
parser.add_argument("--sram-liberty", required=True)
parser.add_argument("--scope", default="power_window_tb/bench/dut")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)
components, pin_net, net_pins = read_def(arguments.layout_def)
synthesized = synthesized_names(arguments.synth)
runs = []
for item in arguments.activity:
    run, _, files = item.partition("=")
    nets_saif, _, pins_saif = files.partition(":")
    if not run or not nets_saif or not pins_saif:
        fail(f"--activity {item}: expected RUN=NETS.saif:PINS.saif")
    runs.append((run, nets_saif, pins_saif))

# instance power at the typical corner, each run in a timer of its own
for run, _, pins_saif in runs:
    environment = dict(os.environ, POWER_DEF=arguments.layout_def, POWER_SPEF=arguments.spef, POWER_SCOPE=arguments.scope,
                       POWER_OUT=str(out), POWER_RUNS=f"{run} {pins_saif}")
    timer = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit",
                            "scripts/power_breakdown.tcl"], env=environment, capture_output=True, text=True)
    (out / f"{run}.timer.log").write_text(timer.stdout + timer.stderr)
    if timer.returncode != 0 or f"RUN {run} done" not in timer.stdout:
        fail(f"the timer stopped on {run}:\n{timer.stdout[-2000:]}{timer.stderr[-2000:]}")

# clock path of every register: up through buffers and inverters to a gate or the clk port
driver = {}
for net, pins in net_pins.items():
    for instance, pin in pins:
        if instance == "PIN" and pin in ("clk", "tck"):
            driver[net] = ("PIN", pin)
        elif instance != "PIN" and pin in OUTPUTS:
            driver[net] = (instance, pin)


def clock_source(net):
    for _ in range(64):
        instance, _ = driver.get(net, (None, None))
        if instance is None:
            return None
        if instance == "PIN":
            return driver[net][1]
        master = components[instance]
        if master == GATE_MASTER:
            return instance
        if not PASS_THROUGH.match(master):
            return None
        net = pin_net.get((instance, "A"))
    return None


flops = [name for name, master in components.items() if FLOP.match(master)]
gate_of = {}
for flop in flops:
    net = pin_net.get((flop, "CLK"))
    gate_of[flop] = clock_source(net) if net else None
unclocked = [flop for flop in flops if gate_of[flop] is None]

sram_energy = liberty_idle_energies(arguments.sram_liberty)
summary = []
tables = {}
for run, nets_saif, _ in runs:
    duration, nets = read_saif(nets_saif)
    cycles = nets["clk"][2] / 2
    frequency = cycles / (duration * 1e-12)
    power = read_instances(out / f"{run}.instances.tsv")
    register_clock = read_register_clock(out / f"{run}.register_clock.tsv")
    missing = [name for name in components if name not in power]
    if missing:
        fail(f"{run}: {len(missing)} layout instances have no power, first {missing[0]}")
    total = sum(sum(values[1:]) for values in power.values())

    by_unit = defaultdict(float)
    by_level = defaultdict(float)
    by_added = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(float)
    for name, (master, internal, switching, leakage) in power.items():
        value = internal + switching + leakage
        level = tree_level(name, master)
        if name not in synthesized:
            kind = added_kind(name, master)
            by_added[kind][0] += 1
            by_added[kind][1] += value
        if level:
            by_level[level] += value
        if master == SRAM_MASTER:
            groups["SRAM macros"] += value
        elif FLOP.match(master):
            groups["register clock pins"] += register_clock[name]
            groups["register data"] += value - register_clock[name]
        elif level:
            groups["clock tree and gates"] += value
        else:
            groups["logic, repair and hold cells"] += value
        unit = unit_of(name) if name in synthesized or master == SRAM_MASTER else "added by the layout"
        by_unit[unit] += value

    # SRAMs: each access at the Liberty's energy, and the clock edges that find the port idle
    sram_rows = []
    for name, master in components.items():
        if master != SRAM_MASTER:
            continue
        access = 0.0
        idle = 0.0
        for port, clock, men, wen, ren in SRAM_CLOCKS:
            men_net, men_high = pin_level(pin_net, nets, name, men, duration)
            states = {}
            for pin in (wen, ren):
                net = pin_net.get((name, pin))
                if net == men_net:
                    states[pin] = "follows"
                else:
                    states[pin] = "high" if pin_level(pin_net, nets, name, pin, duration)[1] > 0.5 else "low"
            active = frozenset({men, wen if states[wen] != "low" else f"!{wen}", ren if states[ren] != "low" else f"!{ren}"})
            quiet = frozenset({f"!{men}", wen if states[wen] == "high" else f"!{wen}", ren if states[ren] == "high" else f"!{ren}"})
            if (clock, active) not in sram_energy or (clock, quiet) not in sram_energy:
                fail(f"{name}: the Liberty has no energy on {clock} for {sorted(active)} or {sorted(quiet)}")
            access += frequency * men_high * sram_energy[(clock, active)] * 1e-9
            idle += frequency * (1 - men_high) * sram_energy[(clock, quiet)] * 1e-9
        macro = sum(power[name][1:])
        sram_rows.append((name, access, idle, macro - access - idle))

    # clock gates with their enable's duty
    gate_rows = []
    sinks = defaultdict(int)
    for flop, gate in gate_of.items():
        if gate and gate != "clk":
            sinks[gate] += 1
    for name, master in sorted(components.items()):
        if master != GATE_MASTER:
            continue
        _, duty = pin_level(pin_net, nets, name, "GATE", duration)
        gate_rows.append((name, sinks[name], duty, sum(power[name][1:])))

    # registers that no gate holds, by bank, with how often their output changes
    banks = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for flop in flops:
        if gate_of[flop] != "clk":
            continue
        q_net = pin_net.get((flop, "Q"))
        changes = nets[q_net][2] if q_net in nets else 0
        bank = banks[bank_of(flop)]
        bank[0] += 1
        bank[1] += changes
        bank[2] += register_clock[flop]
        bank[3] += sum(power[flop][1:]) - register_clock[flop]

    tables[run] = dict(total=total, by_unit=by_unit, by_level=by_level, by_added=by_added, groups=groups,
                       sram_rows=sram_rows, gate_rows=gate_rows, banks=banks, cycles=cycles)
    summary.append(f"{run}: {total:.2f} mW at the typical corner, {cycles:.0f} cycles")

# tables
lines = []


def table(title, header, rows):
    lines.extend(["", title, "", ".. list-table::", "   :header-rows: 1", ""])
    lines.append("   * - " + "\n     - ".join(header))
    for row in rows:
        lines.append("   * - " + "\n     - ".join(str(cell) for cell in row))


names = [run for run, _, _ in runs]
first = tables[names[0]]
table("By group (mW)", ["group"] + names,
      [[group] + [f"{tables[run]['groups'][group]:.2f}" for run in names] for group in first["groups"]]
      + [["total"] + [f"{tables[run]['total']:.2f}" for run in names]])
table("By unit (mW)", ["unit"] + names,
      [[unit] + [f"{tables[run]['by_unit'][unit]:.2f}" for run in names]
       for unit in UNITS + ["sram", "added by the layout"] if any(tables[run]["by_unit"][unit] for run in names)])
table("Clock network by level (mW)", ["level"] + names,
      [[level] + [f"{tables[run]['by_level'][level]:.2f}" for run in names] for level in
       ["trunk", "branches to the taps with delay cells", "macro branches with delay cells", "tree buffers above the leaves",
        "leaf buffers", "clock gates"]])
table("Cells added by the layout", ["kind", "cells"] + [f"{run} (mW)" for run in names],
      [[kind, first["by_added"][kind][0]] + [f"{tables[run]['by_added'][kind][1]:.2f}" for run in names]
       for kind in sorted(first["by_added"])])
table("SRAMs (mW, all 16)", ["part"] + names,
      [[part] + [f"{sum(row[index] for row in tables[run]['sram_rows']):.2f}" for run in names]
       for index, part in ((1, "accesses"), (2, "idle clock edges"), (3, "pins and the rest"))])
gates = first["gate_rows"]
table(f"Clock gates ({names[0]})", ["gates", "registers behind them", "mean enable duty", "power (mW)"],
      [[len(gates), sum(row[1] for row in gates), f"{sum(row[2] for row in gates) / max(len(gates), 1):.3f}",
        f"{sum(row[3] for row in gates):.2f}"]])
banks = sorted(first["banks"].items(), key=lambda item: -item[1][2])
table(f"Registers that no gate holds ({names[0]}), by bank", ["bank", "registers", "output changes per cycle",
                                                             "clock pins (mW)", "data (mW)"],
      [[f"``{bank}``", values[0], f"{values[1] / values[0] / first['cycles']:.3f}", f"{values[2]:.2f}", f"{values[3]:.2f}"]
       for bank, values in banks[:40]])
(out / "breakdown.rst").write_text("\n".join(lines).lstrip() + "\n")

with open(out / "gates.tsv", "w") as channel:
    channel.write("gate\tregisters\tenable_duty\tpower_mw\n")
    for row in gates:
        channel.write(f"{row[0]}\t{row[1]}\t{row[2]:.4f}\t{row[3]:.4f}\n")
with open(out / "ungated_banks.tsv", "w") as channel:
    channel.write("bank\tregisters\tchanges_per_cycle\tclock_mw\tdata_mw\n")
    for bank, values in banks:
        channel.write(f"{bank}\t{values[0]}\t{values[1] / values[0] / first['cycles']:.4f}\t{values[2]:.4f}\t{values[3]:.4f}\n")
print("\n".join(summary))
print(f"registers {len(flops)}, behind a gate {sum(1 for flop in flops if gate_of[flop] not in (None, 'clk', 'tck'))}, on tck {sum(1 for flop in flops if gate_of[flop] == 'tck')}, "
      f"on the tree without a gate {sum(1 for flop in flops if gate_of[flop] == 'clk')}, without a clock {len(unclocked)}")
print(f"tables in {out / 'breakdown.rst'}")
