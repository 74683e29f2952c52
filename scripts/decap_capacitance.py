#!/usr/bin/env python3
import argparse
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# corner of the standard-cell Liberty, model section, supply and temperature
CORNERS = [("typ_1p20V_25C", "mos_tt", 1.20, 25.0),
           ("slow_1p08V_125C", "mos_ss", 1.08, 125.0),
           ("fast_1p32V_m40C", "mos_ff", 1.32, -40.0)]
COLUMNS = ["cell", "corner", "voltage_v", "capacitance_ff", "leakage_nw_simulated", "leakage_nw_liberty", "width_um"]


def fail(message):
    print(f"decap_capacitance: FAIL {message}")
    sys.exit(1)


def read_file(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"no {what} {path}")
    return path.read_text()


def cdl_subcircuit(text, cell, path):
    found = re.search(rf"^\.SUBCKT\s+{re.escape(cell)}\s+(.*?)^\.ENDS", text, re.M | re.S | re.I)
    if not found:
        fail(f"{cell} is not in the CDL {path}")
    lines = []
    for line in found.group(1).splitlines():
        line = line.strip()
        if not line or line.startswith("*"):
            continue
        if line.startswith("+") and lines:
            lines[-1] += " " + line[1:].strip()
        else:
            lines.append(line)
    pins = lines[0].split()
    if sorted(pin.upper() for pin in pins) != ["VDD", "VSS"]:
        fail(f"{cell} in {path} has the pins {pins}, not VDD and VSS alone")
    devices = lines[1:]
    if not devices:
        fail(f"{cell} in {path} holds no device")

    # the kit's ngspice models wrap each MOSFET in a subcircuit, so CDL's M devices become X instances
    converted = []
    for device in devices:
        if device[0].upper() != "M":
            fail(f"{cell} in {path} holds a device other than a MOSFET: {device}")
        converted.append("X" + device)
    return pins, converted


def lef_width(text, cell, path):
    macro = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.M | re.S)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1), re.M) if macro else None
    if not size:
        fail(f"{cell} has no SIZE in {path}")
    return float(size.group(1))


def liberty_leakage(path, cell):
    text = read_file(path, "Liberty")
    unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?\s*;', text)
    scales = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}
    if not unit or unit.group(1) not in scales:
        fail(f"{path} has no leakage_power_unit of pW, nW, uW or mW")
    found = re.search(rf"\bcell\s*\(\s*\"?{re.escape(cell)}\"?\s*\)\s*\{{(.*?)\}}", text, re.S)
    if not found:
        fail(f"{cell} is not in {path}")
    leakage = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)\s*;", found.group(1))
    if not leakage:
        fail(f"{cell} has no cell_leakage_power in {path}")
    return float(leakage.group(1)) * scales[unit.group(1)]


def write_deck(path, cell, pins, devices, models, section, voltage, temperature, frequency):
    lines = [f"{cell} between VDD and VSS, {section} at {voltage} V and {temperature} C",
             f".lib {models}/cornerMOSlv.lib {section}",
             f".temp {temperature}",
             f".subckt {cell} {' '.join(pins)}", *devices, ".ends",
             f"vsupply vdd 0 dc {voltage} ac 1",
             f"xcell {' '.join('vdd' if pin.upper() == 'VDD' else '0' for pin in pins)} {cell}",
             ".control",
             "op",
             "let leakage = -i(vsupply)",
             'echo "LEAKAGE_A $&leakage"',
             f"ac lin 1 {frequency} {frequency}",
             "let susceptance = imag(-i(vsupply))",
             "let conductance = real(-i(vsupply))",
             'echo "SUSCEPTANCE_S $&susceptance"',
             'echo "CONDUCTANCE_S $&conductance"',
             ".endc",
             ".end"]
    path.write_text("\n".join(lines) + "\n")


def simulate(ngspice, deck, environment):
    run = subprocess.run([ngspice, "-b", deck.name], cwd=deck.parent, env=environment, capture_output=True, text=True)
    log = deck.with_suffix(".log")
    log.write_text(run.stdout + run.stderr)
    values = {}
    for key in ("LEAKAGE_A", "SUSCEPTANCE_S", "CONDUCTANCE_S"):
        found = re.search(rf"^{key} (\S+)$", run.stdout, re.M)
        if found:
            try:
                values[key] = float(found.group(1))
            except ValueError:
                pass
    if run.returncode != 0 or len(values) != 3:
        fail(f"ngspice gave no result for {deck} (exit {run.returncode}, log {log})")
    return values


def main():
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    pdk = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    parser = argparse.ArgumentParser(description="capacitance and leakage between VDD and VSS of the kit's decap cells")
    parser.add_argument("--cells", nargs="+", default=["sg13g2_decap_4", "sg13g2_decap_8"])
    parser.add_argument("--cdl", default=str(pdk / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"))
    parser.add_argument("--models", default=str(pdk / "libs.tech/ngspice/models"))
    parser.add_argument("--spiceinit", default=str(pdk / "libs.tech/ngspice/.spiceinit"))
    parser.add_argument("--lef", default=str(platform / "lef/sg13g2_stdcell.lef"))
    parser.add_argument("--liberty-dir", default=str(platform / "lib"))
    parser.add_argument("--frequency", type=float, default=100e6, help="Hz of the small-signal analysis")
    parser.add_argument("--ngspice", default="ngspice")
    parser.add_argument("--work", default="build/decap/spice", help="folder of the decks and their logs")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not shutil.which(arguments.ngspice):
        fail(f"ngspice ({arguments.ngspice}) is not on PATH")
    cdl = read_file(arguments.cdl, "CDL")
    lef = read_file(arguments.lef, "LEF")
    corner_library = read_file(Path(arguments.models) / "cornerMOSlv.lib", "model library")
    for _, section, _, _ in CORNERS:
        if not re.search(rf"^\.LIB\s+{section}\s*$", corner_library, re.M | re.I):
            fail(f"the model library has no section {section}")

    # the kit's .spiceinit loads the compiled models and needs PDK_ROOT and PDK
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    if not Path(arguments.spiceinit).is_file():
        fail(f"no .spiceinit {arguments.spiceinit}")
    shutil.copyfile(arguments.spiceinit, work / ".spiceinit")
    environment = dict(os.environ, PDK_ROOT=str(pdk.parent), PDK="ihp-sg13g2")

    cells = {cell: (cdl_subcircuit(cdl, cell, arguments.cdl), lef_width(lef, cell, arguments.lef))
             for cell in arguments.cells}

    rows = []
    for cell, ((pins, devices), width) in cells.items():
        for corner, section, voltage, temperature in CORNERS:
            deck = work / f"{cell}_{corner}.cir"
            write_deck(deck, cell, pins, devices, arguments.models, section, voltage, temperature, arguments.frequency)
            values = simulate(arguments.ngspice, deck, environment)
            capacitance = values["SUSCEPTANCE_S"] / (2 * math.pi * arguments.frequency) * 1e15
            leakage = values["LEAKAGE_A"] * voltage * 1e9
            if not capacitance > 0 or not leakage > 0:
                fail(f"{cell} at {corner}: {capacitance:.4g} fF and {leakage:.4g} nW from {deck}")
            liberty = liberty_leakage(Path(arguments.liberty_dir) / f"sg13g2_stdcell_{corner}.lib", cell)
            rows.append([cell, corner, f"{voltage:.2f}", f"{capacitance:.3f}", f"{leakage:.4f}", f"{liberty:.4f}",
                         f"{width:.2f}"])

    command = " ".join(["python3", *sys.argv])
    lines = [f"# generated by scripts/decap_capacitance.py, AC analysis at {arguments.frequency / 1e6:g} MHz with "
             f"C = Im(I)/(2 pi f V), with: {command}", "\t".join(COLUMNS)]
    lines += ["\t".join(row) for row in rows]
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print(f"decap_capacitance: PASS {len(rows)} simulations, AC at {arguments.frequency / 1e6:g} MHz, written to {out}")


if __name__ == "__main__":
    main()
