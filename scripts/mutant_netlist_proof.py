#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

PROVED = 0
REFUTED = 1
UNDECIDED = 2

REGISTER_TYPES = {"$adff": "$adffe", "$dff": "$dffe"}
LOGIC_TYPES = {"$not", "$pos", "$neg", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or", "$reduce_xor",
               "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le",
               "$eq", "$ne", "$ge", "$gt", "$add", "$sub", "$mul", "$logic_not", "$logic_and", "$logic_or", "$mux",
               "$pmux", "$bmux", "$bwmux", "$concat", "$slice"}
CONSTANTS = {"0", "1"}


def fail(message):
    print(f"mutant_netlist_proof: UNDECIDED {message}")
    sys.exit(UNDECIDED)


def check_mutant(folder, number, expected):
    rows = {row["number"]: row for row in csv.DictReader((folder / "mutants.csv").open())}
    row = rows.get(str(number))
    if row is None:
        fail(f"{folder / 'mutants.csv'} has no mutant {number}")
    if expected not in row["change"]:
        fail(f"mutant {number} of {folder / 'mutants.csv'} is '{row['change']}', not the expected change")
    print(f"mutant_netlist_proof: mutant {number} is {row['verdict']} in the sign-off: {row['change']}")


def constant_copy(netlist, selected, path):
    text = netlist.read_text()
    found = re.search(r"module signoff_select\(output \[(\d+):0\] on\);.*?endmodule\n", text, re.S)
    if not found:
        fail(f"{netlist} has no module signoff_select")
    width = int(found.group(1)) + 1
    if selected is not None and not 0 <= selected < width:
        fail(f"mutant {selected} is outside the {width} select bits of {netlist}")
    value = f"{width}'d0" if selected is None else f"{width}'d1 << {selected}"
    constant = f"module signoff_select(output [{width - 1}:0] on);\n  assign on = {value};\nendmodule\n"
    path.write_text(text[:found.start()] + constant + text[found.end():])


def read_netlist(folder, boxes, ties):
    # each copy is read under the same relative name, so that both get the same cell names; the
    # tie cells get their values, the macros and clock gates stay boxes
    script = (f"read_verilog {ties}; read_verilog -lib -nooverwrite {boxes}; read_verilog -sv netlist.v; "
              "hierarchy -top crumhorn_tmu; proc; flatten; delete t:$scopeinfo; opt_clean; write_json netlist.json")
    result = subprocess.run(["yosys", "-q", "-l", "netlist.log", "-p", script], capture_output=True, text=True,
                            cwd=folder)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        fail(f"yosys cannot read {folder / 'netlist.v'}")
    return json.loads((folder / "netlist.json").read_text())["modules"]["crumhorn_tmu"]


def is_register(cell):
    return cell["type"] in REGISTER_TYPES


def is_box(cell):
    return not cell["type"].startswith("$")


def register_names(module):
    names = {}
    public = {tuple(entry["bits"]): name for name, entry in module["netnames"].items() if not entry["hide_name"]}
    for name, cell in module["cells"].items():
        if is_register(cell):
            names[name] = public.get(tuple(cell["connections"]["Q"]), name)
    return names


def outputs_of(cell):
    return [bit for port, direction in cell["port_directions"].items() if direction == "output"
            for bit in cell["connections"][port]]


class Product:
    def __init__(self, module):
        self.cells = {}
        self.netnames = {}
        self.ports = {}
        self.next_bit = 1 + max(bit for entry in module["netnames"].values() for bit in entry["bits"]
                                if isinstance(bit, int))

    def new_bits(self, count):
        bits = list(range(self.next_bit, self.next_bit + count))
        self.next_bit += count
        return bits

    def cell(self, name, kind, parameters, connections, directions):
        self.cells[name] = {"hide_name": 0, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}

    def equal(self, name, left, right):
        result = self.new_bits(1)
        self.cell(f"{name}_eq", "$eq", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(left), "B_WIDTH": len(right),
                                        "Y_WIDTH": 1},
                  {"A": left, "B": right, "Y": result}, {"A": "input", "B": "input", "Y": "output"})
        return result

    def check(self, name, left, right):
        self.cell(name, "$assert", {}, {"A": self.equal(name, left, right), "EN": ["1"]},
                  {"A": "input", "EN": "input"})

    def gate(self, name, kind, inputs):
        result = self.new_bits(1)
        connections = dict(zip("AB", inputs))
        parameters = {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}
        if len(inputs) == 2:
            parameters.update({"B_SIGNED": 0, "B_WIDTH": 1})
        self.cell(name, kind, parameters, {**connections, "Y": result},
                  {**{port: "input" for port in connections}, "Y": "output"})
        return result


def build_product(original, mutant):
    if set(original["cells"]) != set(mutant["cells"]) or set(original["netnames"]) != set(mutant["netnames"]):
        fail("the two copies differ in more than the select")

    # bits of the mutant copy in the original's numbering, through the net names they share
    to_original = {}
    for name, entry in mutant["netnames"].items():
        for bit, counterpart in zip(entry["bits"], original["netnames"][name]["bits"]):
            if isinstance(bit, int):
                to_original[bit] = counterpart

    def same(bits):
        return [to_original.get(bit, bit) if isinstance(bit, int) else bit for bit in bits]

    for module in (original, mutant):
        for name, cell in module["cells"].items():
            if not (is_box(cell) or is_register(cell) or cell["type"] in LOGIC_TYPES):
                fail(f"cell {name} of type {cell['type']} cannot be modelled")
        for name, cell in module["cells"].items():
            for port, bits in cell["connections"].items():
                if any(not isinstance(bit, int) and bit not in CONSTANTS for bit in bits):
                    fail(f"pin {port} of {name} is undefined (x or z)")

    # the cells that the select changes, and the registers that they reach through logic alone
    changed = [name for name, cell in original["cells"].items()
               if cell["type"] != mutant["cells"][name]["type"]
               or cell["parameters"] != mutant["cells"][name]["parameters"]
               or {port: bits for port, bits in cell["connections"].items()}
               != {port: same(bits) for port, bits in mutant["cells"][name]["connections"].items()}]
    if not changed:
        fail("the selected mutant changes no cell of the netlist")
    readers = defaultdict(list)
    for name, cell in mutant["cells"].items():
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                for bit in cell["connections"][port]:
                    if isinstance(bit, int):
                        readers[bit].append(name)
    mutated = set()
    seen = set(changed)
    pending = list(changed)
    while pending:
        name = pending.pop()
        cell = mutant["cells"][name]
        if is_register(cell):
            mutated.add(name)
            continue
        if is_box(cell):
            continue
        for bit in outputs_of(cell):
            for reader in readers.get(bit, []):
                if reader not in seen:
                    seen.add(reader)
                    pending.append(reader)

    product = Product(original)

    # the mutant's bits: its own, but the inputs, the outputs of the boxes and of every register
    # that the select does not reach are the original's
    mutant_bits = {}
    for name, entry in mutant["ports"].items():
        if entry["direction"] == "input":
            mutant_bits.update(zip(entry["bits"], original["ports"][name]["bits"]))
    for name, cell in mutant["cells"].items():
        if is_box(cell) or (is_register(cell) and name not in mutated):
            mutant_bits.update(zip(outputs_of(cell), outputs_of(original["cells"][name])))

    def mutant_side(bits):
        mapped = []
        for bit in bits:
            if isinstance(bit, int) and bit not in mutant_bits:
                mutant_bits[bit] = product.new_bits(1)[0]
            mapped.append(mutant_bits.get(bit, bit))
        return mapped

    # one free tick for each clock net and edge; every register steps on the same global clock
    step = product.new_bits(1)
    ticks = {}

    def tick_of(cell, clock):
        key = (clock[0], cell["parameters"].get("CLK_POLARITY"))
        if key not in ticks:
            ticks[key] = product.new_bits(1)[0]
        return ticks[key]

    def stepped(cell, connections):
        parameters = dict(cell["parameters"])
        parameters.update({"CLK_POLARITY": 1, "EN_POLARITY": 1})
        kept = {port: bits for port, bits in connections.items() if port != "CLK"}
        directions = dict(cell["port_directions"])
        directions.update({"CLK": "input", "EN": "input"})
        return (REGISTER_TYPES[cell["type"]], parameters,
                {**kept, "CLK": step, "EN": [tick_of(cell, connections["CLK"])]}, directions)

    for name, cell in original["cells"].items():
        if is_box(cell):
            continue
        if is_register(cell):
            product.cell(name, *stepped(cell, cell["connections"]))
        else:
            product.cells[name] = cell

    for name, cell in mutant["cells"].items():
        if is_box(cell) or (is_register(cell) and name not in mutated):
            continue
        connections = {port: mutant_side(bits) for port, bits in cell["connections"].items()}
        if is_register(cell):
            product.cell(f"mutant.{name}", *stepped(cell, connections))
        else:
            product.cells[f"mutant.{name}"] = {**cell, "connections": connections}

    # the copies agree on every output, on every pin of the registers that both share and on every
    # input pin of the boxes; a mutated register starts equal to its original
    named = register_names(original)
    checks = 0
    for name, entry in original["ports"].items():
        if entry["direction"] == "output":
            product.check(f"output:{name}", entry["bits"], mutant_side(mutant["ports"][name]["bits"]))
            checks += 1
    for name, cell in original["cells"].items():
        if name in mutated or not (is_register(cell) or is_box(cell)):
            continue
        for port, direction in cell["port_directions"].items():
            if direction == "input":
                product.check(f"pin:{named.get(name, name)}.{port}", cell["connections"][port],
                              mutant_side(mutant["cells"][name]["connections"][port]))
                checks += 1

    first = product.new_bits(1)
    product.cell("first_step", "$initstate", {}, {"Y": first}, {"Y": "output"})
    later = product.gate("later_step", "$logic_not", [first])
    for name in sorted(mutated):
        start = product.equal(f"start:{name}", original["cells"][name]["connections"]["Q"],
                              mutant_side(mutant["cells"][name]["connections"]["Q"]))
        allowed = product.gate(f"start:{name}_or", "$logic_or", [later, start])
        product.cell(f"start:{name}", "$assume", {}, {"A": allowed, "EN": ["1"]}, {"A": "input", "EN": "input"})

    product.ports = {name: entry for name, entry in original["ports"].items() if entry["direction"] == "input"}
    product.ports["proof_step"] = {"direction": "input", "bits": step}
    product.ports["proof_tick"] = {"direction": "input", "bits": [ticks[key] for key in sorted(ticks, key=str)]}
    product.netnames = dict(original["netnames"])
    for name, entry in mutant["netnames"].items():
        product.netnames[f"mutant.{name}"] = {"hide_name": entry["hide_name"], "bits": mutant_side(entry["bits"]),
                                              "attributes": {}}
    module = {"attributes": {"top": "00000000000000000000000000000001"}, "ports": product.ports,
              "cells": product.cells, "netnames": product.netnames}
    return ({"modules": {"mutant_netlist_proof": module}}, changed, sorted(named[name] for name in mutated), checks,
            len(ticks))


def main():
    parser = argparse.ArgumentParser(description="prove a mutant of the sign-off's mutated netlist equal to the netlist "
                                                 "with no mutant selected")
    parser.add_argument("--mutants", required=True, help="the sign-off run's mutants folder")
    parser.add_argument("--mutant", type=int, required=True)
    parser.add_argument("--change", required=True, help="text that the mutant's change in mutants.csv must hold")
    parser.add_argument("--netlist", help="a copy of mutated.v to prove in its place")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()

    folder = Path(args.mutants)
    for name in ("mutated.v", "boxes.v", "mutants.csv"):
        if not (folder / name).is_file():
            fail(f"{folder / name} is missing: give the sign-off run's mutants folder as MUTANTS_DIR")
    netlist = Path(args.netlist) if args.netlist else folder / "mutated.v"
    if not netlist.is_file():
        fail(f"{netlist} is missing")
    check_mutant(folder, args.mutant, args.change)

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    ties = out / "ties.v"
    ties.write_text("module sg13g2_tiehi(output wire L_HI);\n  assign L_HI = 1'b1;\nendmodule\n"
                    "module sg13g2_tielo(output wire L_LO);\n  assign L_LO = 1'b0;\nendmodule\n")

    # each copy with its select held constant
    copies = {}
    for copy, selected in (("original", None), ("mutant", args.mutant)):
        (out / copy).mkdir()
        constant_copy(netlist, selected, out / copy / "netlist.v")
        copies[copy] = read_netlist(out / copy, (folder / "boxes.v").resolve(), ties)

    design, changed, mutated, checks, ticks = build_product(copies["original"], copies["mutant"])
    (out / "product.json").write_text(json.dumps(design))
    print(f"mutant_netlist_proof: the select changes {', '.join(changed)} and reaches the registers "
          f"{', '.join(mutated) if mutated else '(none)'}")

    (out / "product.sby").write_text(
        "[options]\n"
        "mode prove\n"
        "multiclock off\n"
        f"timeout {args.timeout}\n"
        "\n"
        "[engines]\n"
        "abc pdr\n"
        "\n"
        "[script]\n"
        "read_json product.json\n"
        "prep -top mutant_netlist_proof\n"
        "setundef -undriven -anyseq\n"
        "\n"
        "[files]\n"
        f"{out / 'product.json'}\n")

    # sby stops at its own timeout, and its process group is ended here only if it hangs beyond that
    sys.stdout.flush()
    start = time.monotonic()
    process = subprocess.Popen(["sby", "-f", "-d", str(out / "proof"), str(out / "product.sby")],
                               stdout=(out / "sby.txt").open("w"), stderr=subprocess.STDOUT, start_new_session=True)
    try:
        process.wait(timeout=args.timeout + 300)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        process.wait()
        fail(f"sby did not stop within {args.timeout + 300} s")
    seconds = time.monotonic() - start
    log = (out / "proof" / "logfile.txt").read_text() if (out / "proof" / "logfile.txt").exists() else ""
    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    status = done[-1] if done else "ERROR"

    summary = (f"mutant {args.mutant} against no mutant on {netlist}, {checks} checks, "
               f"{len(mutated)} mutated registers, {ticks} clock nets, abc pdr, {seconds:.0f} s")
    if status == "PASS":
        print(f"mutant_netlist_proof: PROVED {summary}")
        return PROVED
    if status == "FAIL":
        failed = re.findall(r"[Aa]ssert(?:ion)? failed.*?(output:\S+|pin:\S+)", log)
        step = re.findall(r"failed assertion .* step (\d+)", log)
        if not failed and not step:
            fail(f"sby reported FAIL without a failed check, {summary}")
        names = ", ".join(sorted(set(failed))) or "a check"
        print(f"mutant_netlist_proof: REFUTED {summary}, {names} differs{' at step ' + step[0] if step else ''}")
        return REFUTED
    fail(f"sby ended with {status}, {summary}")


if __name__ == "__main__":
    sys.exit(main())
