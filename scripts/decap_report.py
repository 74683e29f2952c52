#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import math
import os
import re
import sys
from pathlib import Path

ORIENT_TURNED = {"E", "W", "FE", "FW"}
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COVERAGE_MIN = 0.99


def fail(message):
    print(f"decap_report: FAIL {message}")
    sys.exit(1)


def short_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF {path}")
        kind = name = None
        macro_class = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("MACRO", "SITE") and len(fields) == 2:
                kind, name, macro_class = fields[0], fields[1], None
            elif kind and fields[0] == "END" and len(fields) == 2 and fields[1] == name:
                kind = name = None
            elif kind == "MACRO" and fields[0] == "CLASS":
                macro_class = " ".join(fields[1:]).rstrip(" ;")
            elif kind and fields[0] == "SIZE" and len(fields) >= 4 and fields[2] == "BY":
                size = (float(fields[1]), float(fields[3].rstrip(";")))
                if kind == "MACRO":
                    macros[name] = (macro_class, *size)
                else:
                    sites[name] = size
    if not macros or not sites:
        fail(f"the LEF files {paths} give no macro or no site sizes")
    return macros, sites


def read_def(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no DEF {path}")
    units = die = None
    rows = []
    components = []
    section = None
    statement = ""
    with path.open() as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [int(value) for value in re.findall(r"-?\d+", text)]
                    if len(points) != 4:
                        fail(f"{path}:{number}: a DIEAREA other than a rectangle")
                    die = points
                elif text.startswith("ROW "):
                    found = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                     r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text)
                    if not found:
                        fail(f"{path}:{number}: cannot read the row {text}")
                    site, x, y, columns, count, step_x, step_y = found.groups()
                    rows.append((site, int(x), int(y), int(columns), int(count), int(step_x or 0), int(step_y or 0)))
                elif re.match(r"COMPONENTS\s+\d+\s*;", text):
                    section = "components"
                    expected = int(text.split()[1])
            elif text.startswith("END COMPONENTS"):
                break
            else:
                statement += " " + text
                if not text.endswith(";"):
                    continue
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
                statement_text, statement = statement, ""
                if not found:
                    fail(f"{path}:{number}: cannot read the component {statement_text.strip()[:120]}")
                name, master, rest = found.groups()
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
                if place:
                    components.append((name, master, int(place.group(1)), int(place.group(2)), place.group(3)))
                else:
                    components.append((name, master, None, None, None))
    if units is None or die is None or not rows:
        fail(f"{path} lacks UNITS, DIEAREA or ROW statements")
    if section is None:
        fail(f"{path} has no COMPONENTS section")
    if len(components) != expected:
        fail(f"{path} announces {expected} components and holds {len(components)}")
    return units, die, rows, components


def read_power(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no power file {path}")
    power = {}
    with path.open() as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path} has the columns {header}, not {POWER_COLUMNS}")
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                fail(f"{path}:{number}: cannot read the line {line.strip()[:120]}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot read the line {line.strip()[:120]}")
            if fields[0] in power:
                fail(f"{path}:{number}: {fields[0]} appears twice")
            power[fields[0]] = (fields[1], *values)
    if not power:
        fail(f"{path} holds no instance")
    return power


# the analysis corner is taken from the standard-cell Liberty that the power script beside the
# table read, unless given
def analysis_corner(power_path, corner):
    script = Path(power_path).parent / "power.tcl"
    found = None
    if script.is_file():
        names = set(re.findall(r"sg13g2_stdcell_(\w+?_\d+p\d+V_m?\d+C)\.lib", script.read_text()))
        if len(names) != 1:
            fail(f"{script} names the standard-cell corners {sorted(names)}, not exactly one")
        found = names.pop()
    if corner and found and corner != found:
        fail(f"--corner {corner}, but {script} analysed {found}")
    corner = corner or found
    if not corner:
        fail(f"no {script} beside the power file, so --corner must be given")
    parsed = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C", corner)
    if not parsed:
        fail(f"cannot read the voltage and temperature of the corner {corner}")
    voltage = float(f"{parsed.group(1)}.{parsed.group(2)}")
    return corner, voltage


def plain(name):
    return name.replace("\\", "")


# names are compared without the DEF's escapes, which is safe only while no two DEF names
# differ in their escapes alone
def match_power(components, power, fillers, def_path, power_path):
    plain_names = {}
    for name, master, *_ in components:
        key = plain(name)
        if key in plain_names:
            fail(f"{def_path}: {plain_names[key]} and {name} are one name without escapes")
        plain_names[key] = name
    def_cells = [(plain(name), master) for name, master, *_ in components if not fillers(master)]
    power_cells = [(name, row[0]) for name, row in power.items() if not fillers(row[0])]
    matched = {name for name, master in def_cells if name in power and power[name][0] == master}
    masters = [name for name, master in def_cells if name in power and power[name][0] != master]
    lines = [f"power rows: {len(matched)} of {len(def_cells)} non-filler DEF instances, "
             f"{len(matched)} of {len(power_cells)} non-filler power rows in the DEF"]
    if masters:
        lines.append(f"  {len(masters)} instances of another master in the power file, such as {masters[:3]}")
    unmatched_def = [name for name, _ in def_cells if name not in matched]
    unmatched_power = [name for name, _ in power_cells if name not in matched]
    if unmatched_def:
        lines.append(f"  {len(unmatched_def)} DEF instances without a power row, such as {unmatched_def[:3]}")
    if unmatched_power:
        lines.append(f"  {len(unmatched_power)} power rows without a DEF instance, such as {unmatched_power[:3]}")
    print("\n".join(lines))
    if len(matched) < COVERAGE_MIN * len(def_cells) or len(matched) < COVERAGE_MIN * len(power_cells):
        fail(f"{power_path} does not cover {def_path}: {len(matched)} matched of {len(def_cells)} DEF instances "
             f"and {len(power_cells)} power rows, under {COVERAGE_MIN:.0%}")
    return matched


def clip(low, high, start, end):
    return max(0.0, min(high, end) - max(low, start))


# area of a rectangle in each grid region that it overlaps
def spread(box, pitch, columns, grid_rows, area):
    x0, y0, x1, y1 = box
    for column in range(max(0, int(x0 // pitch)), min(columns, int(math.ceil(x1 / pitch)))):
        width = clip(x0, x1, column * pitch, (column + 1) * pitch)
        if width <= 0:
            continue
        for row in range(max(0, int(y0 // pitch)), min(grid_rows, int(math.ceil(y1 / pitch)))):
            height = clip(y0, y1, row * pitch, (row + 1) * pitch)
            if height > 0:
                area[(column, row)] = area.get((column, row), 0.0) + width * height


def grid_regions(arguments):
    macros, sites = read_lef(arguments.lef)
    units, die, rows, components = read_def(arguments.layout_def)
    power = read_power(arguments.power)
    corner, voltage = analysis_corner(arguments.power, arguments.corner)
    frequency = 1.0 / (arguments.period_ns * 1e-9)
    pitch = arguments.pitch_um

    def fillers(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in arguments.filler)

    matched = match_power(components, power, fillers, arguments.layout_def, arguments.power)

    # grid from the die origin, in um relative to it
    origin_x, origin_y = die[0] / units, die[1] / units
    die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    columns, grid_rows = math.ceil(die_width / pitch - 1e-9), math.ceil(die_height / pitch - 1e-9)

    row_area = {}
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        if site not in sites:
            fail(f"the site {site} of a row is not in the LEF")
        site_width, site_height = sites[site]
        x0, y0 = x / units - origin_x, y / units - origin_y
        x1 = x0 + (count_x - 1) * step_x / units + site_width
        y1 = y0 + (count_y - 1) * step_y / units + site_height
        spread((x0, y0, x1, y1), pitch, columns, grid_rows, row_area)

    # cells by region: occupied area, and dynamic power by origin
    occupied = {}
    regions = {}
    srams = []
    unplaced = []
    unknown = set()
    for name, master, x, y, orient in components:
        if master not in macros:
            unknown.add(master)
            continue
        macro_class, width, height = macros[master]
        if x is None:
            if not fillers(master):
                unplaced.append(name)
            continue
        if orient in ORIENT_TURNED:
            width, height = height, width
        x0, y0 = x / units - origin_x, y / units - origin_y
        key = plain(name)
        row = power.get(key) if key in matched else None
        if macro_class.startswith("BLOCK"):
            srams.append((key, master, x0, y0, width, height, row))
            continue
        if not macro_class.startswith("CORE"):
            fail(f"{name} is a {master} of class {macro_class}, neither a standard cell nor a block")
        if fillers(master):
            continue
        spread((x0, y0, x0 + width, y0 + height), pitch, columns, grid_rows, occupied)
        region = (min(columns - 1, max(0, int(x0 // pitch))), min(grid_rows - 1, max(0, int(y0 // pitch))))
        entry = regions.setdefault(region, {"dynamic_w": 0.0, "cells": []})
        if row:
            entry["dynamic_w"] += row[1] + row[2]
        entry["cells"].append((key, master, row))
    if unknown:
        fail(f"masters not in the LEF: {sorted(unknown)[:5]}")
    if unplaced:
        fail(f"{len(unplaced)} unplaced instances, such as {unplaced[:3]}")

    grid = []
    for row_index in range(grid_rows):
        for column in range(columns):
            x0, y0 = column * pitch, row_index * pitch
            area = (min(x0 + pitch, die_width) - x0) * (min(y0 + pitch, die_height) - y0)
            rows_here = row_area.get((column, row_index), 0.0)
            entry = regions.get((column, row_index), {"dynamic_w": 0.0, "cells": []})
            free = max(0.0, rows_here - occupied.get((column, row_index), 0.0))
            grid.append({"x_um": x0 + origin_x, "y_um": y0 + origin_y, "area_um2": area, "row_area_um2": rows_here,
                         "free_um2": free, "dynamic_w": entry["dynamic_w"],
                         "switched_f": entry["dynamic_w"] / (voltage ** 2 * frequency), "cells": entry["cells"]})
    return {"grid": grid, "srams": srams, "corner": corner, "voltage": voltage, "frequency": frequency}


def inputs_line(arguments, analysis):
    return (f"from {arguments.layout_def} (sha256 {short_hash(arguments.layout_def)}) and {arguments.power} "
            f"(sha256 {short_hash(arguments.power)}), at {analysis['corner']} with {analysis['voltage']:.2f} V and "
            f"{arguments.period_ns} ns")


def write_regions(arguments):
    analysis = grid_regions(arguments)
    grid = analysis["grid"]
    command = " ".join(["python3", *sys.argv])
    lines = [f"# generated by scripts/decap_report.py {inputs_line(arguments, analysis)}, with: {command}",
             "\t".join(["x_um", "y_um", "dynamic_mw", "switched_pf", "free_site_fraction"])]
    for region in grid:
        lines.append(f"{region['x_um']:.2f}\t{region['y_um']:.2f}\t{region['dynamic_w'] * 1e3:.4f}\t"
                     f"{region['switched_f'] * 1e12:.3f}\t{region['free_um2'] / region['area_um2']:.4f}")
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")

    dynamic = sum(region["dynamic_w"] for region in grid)
    switched = sum(region["switched_f"] for region in grid)
    rows_area = sum(region["row_area_um2"] for region in grid)
    free = sum(region["free_um2"] for region in grid)
    sram_dynamic = sum(row[1] + row[2] for *_, row in analysis["srams"] if row)
    sram_missing = [name for name, *_, row in analysis["srams"] if not row]
    if sram_missing:
        fail(f"SRAMs without a power row: {sram_missing}")
    logic = [region for region in grid if region["row_area_um2"] > 0]
    hottest = max(grid, key=lambda region: region["dynamic_w"])
    print(f"analysis corner {analysis['corner']}, {analysis['voltage']:.2f} V, "
          f"f = {analysis['frequency'] / 1e6:.3f} MHz")
    print(f"regions: {len(grid)} of {arguments.pitch_um:g} um, {len(logic)} with standard-cell rows")
    print(f"standard-cell dynamic power: {dynamic * 1e3:.3f} mW, switched capacitance {switched * 1e9:.4f} nF per cycle")
    print(f"SRAM dynamic power, not in the regions: {sram_dynamic * 1e3:.3f} mW over {len(analysis['srams'])} macros")
    print(f"row area {rows_area:.0f} um2, free {free:.0f} um2 ({free / rows_area:.2%} of the rows)")
    print(f"hottest region at ({hottest['x_um']:.0f}, {hottest['y_um']:.0f}) um: {hottest['dynamic_w'] * 1e3:.3f} mW, "
          f"{hottest['switched_f'] * 1e12:.2f} pF")
    print(f"decap_report: PASS {len(grid)} regions written to {out}")


def read_capacitance(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no capacitance table {path}")
    lines = [line for line in path.read_text().splitlines() if line and not line.startswith("#")]
    header = lines[0].split("\t") if lines else []
    needed = ["cell", "corner", "capacitance_ff", "leakage_nw_simulated"]
    if any(column not in header for column in needed):
        fail(f"{path} lacks the columns {needed}")
    table = {}
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        try:
            table[(fields["cell"], fields["corner"])] = (float(fields["capacitance_ff"]),
                                                         float(fields["leakage_nw_simulated"]))
        except (KeyError, ValueError):
            fail(f"{path}: cannot read the line {line}")
    return table


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_report(arguments):
    capacitance = read_capacitance(arguments.capacitance)
    analysis = grid_regions(arguments)
    corner = analysis["corner"]

    def decaps(master):
        return any(fnmatch.fnmatch(master, pattern) for pattern in arguments.decap)

    # decap of each region, and its leakage from the power file where the instance has a row
    masters = {}
    leakage_power_file = leakage_measured = 0.0
    from_file = 0
    for region in analysis["grid"]:
        region["decap_f"] = 0.0
        region["decap_count"] = 0
        for name, master, row in region["cells"]:
            if not decaps(master):
                continue
            if (master, corner) not in capacitance:
                fail(f"{master} is placed in {arguments.layout_def} but has no measured capacitance at {corner} "
                     f"in {arguments.capacitance}")
            value, leakage = capacitance[(master, corner)]
            region["decap_f"] += value * 1e-15
            region["decap_count"] += 1
            masters[master] = masters.get(master, 0) + 1
            if row:
                leakage_power_file += row[3]
                from_file += 1
            else:
                leakage_measured += leakage * 1e-9
    count = sum(masters.values())
    if not count:
        fail(f"{arguments.layout_def} holds no decap cell ({', '.join(arguments.decap)})")

    logic = [region for region in analysis["grid"] if region["row_area_um2"] > 0]
    total_decap = sum(region["decap_f"] for region in logic)
    total_switched = sum(region["switched_f"] for region in logic)
    total_dynamic = sum(region["dynamic_w"] for region in logic)
    sram_dynamic = sum(row[1] + row[2] for *_, row in analysis["srams"] if row)
    design = Path(arguments.layout_def).stem

    table = []
    for region in logic:
        ratio = f"{region['decap_f'] / region['switched_f']:.3f}" if region["switched_f"] > 0 else "none switched"
        table.append([f"{region['x_um']:.0f}", f"{region['y_um']:.0f}", f"{region['decap_f'] * 1e12:.3f}",
                      f"{region['switched_f'] * 1e12:.3f}", ratio, str(region["decap_count"])])
    short = [region for region in logic if region["switched_f"] > 0 and region["decap_f"] < region["switched_f"]]
    below_goal = [region for region in logic if region["switched_f"] > 0
                  and region["decap_f"] < arguments.goal * region["switched_f"]]
    title = f"Decoupling capacitance of {design}"
    lines = [f".. generated by scripts/decap_report.py report {inputs_line(arguments, analysis)}, "
             f"with {arguments.capacitance}", "",
             title, "=" * len(title), "",
             f"The layout {arguments.layout_def} contains {count} decap cells with {total_decap * 1e9:.4f} nF of explicit "
             f"decoupling capacitance between VDD and VSS.",
             f"The power-virus run of the sign-off power analysis at {corner} ({analysis['voltage']:.2f} V, "
             f"{analysis['frequency'] / 1e6:.2f} MHz) switches {total_switched * 1e9:.4f} nF per cycle in the logic region "
             f"({total_dynamic * 1e3:.3f} mW of dynamic power), so the explicit decap holds "
             f"{total_decap / total_switched:.3f} times the charge that the virus switches in one cycle.",
             f"The 16 SRAMs draw {sram_dynamic * 1e3:.3f} mW of dynamic power, which is not part of these figures.",
             "",
             "No dynamic IR analysis was run.",
             "These figures compare charge stores and do not show the voltage droop of any transient.",
             "The intrinsic capacitance of the logic cells between the rails (their junctions and the gates of idle "
             "transistors) is not counted.",
             "",
             "Totals", "------", ""]
    totals = [["explicit decap", f"{total_decap * 1e9:.4f} nF"]]
    totals += [[f"{master} cells", str(number)] for master, number in sorted(masters.items())]
    totals += [[f"decap leakage at {corner}", f"{(leakage_power_file + leakage_measured) * 1e6:.4f} uW"],
               ["  of which from the power file", f"{leakage_power_file * 1e6:.4f} uW ({from_file} cells)"],
               ["  of which from the measurement", f"{leakage_measured * 1e6:.4f} uW ({count - from_file} cells)"],
               ["switched capacitance of the logic region", f"{total_switched * 1e9:.4f} nF per cycle"],
               ["logic regions", str(len(logic))],
               ["logic regions with less decap than switched capacitance", str(len(short))],
               [f"logic regions below the goal of {arguments.goal:g} times", str(len(below_goal))]]
    lines += simple_table(["quantity", "value"], totals)
    lines += ["",
              "The decap capacitance of each cell is the small-signal capacitance between VDD and VSS at the analysis "
              f"corner in {arguments.capacitance}.",
              "The switched capacitance of a region is the internal and switching power of the standard cells whose "
              "origin lies in it, divided by V squared times f.",
              "",
              "Regions", "-------", "",
              f"Each region is {arguments.pitch_um:g} um square from the die origin and is named by its lower-left corner. "
              "A region belongs to the logic region when it holds standard-cell rows, so regions entirely under an "
              "SRAM are left out.", ""]
    lines += simple_table(["x (um)", "y (um)", "decap (pF)", "switched (pF)", "ratio", "decap cells"], table)
    out = Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"explicit decap {total_decap * 1e9:.4f} nF in {count} cells ("
          + ", ".join(f"{number} {master}" for master, number in sorted(masters.items()))
          + f"), switched {total_switched * 1e9:.4f} nF per cycle, leakage "
          f"{(leakage_power_file + leakage_measured) * 1e6:.4f} uW")
    print(f"decap_report: PASS {len(logic)} logic regions written to {out}")


def main():
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    lefs = [str(platform / "lef/sg13g2_tech.lef"), str(platform / "lef/sg13g2_stdcell.lef"),
            str(kit / "libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]
    parser = argparse.ArgumentParser(description="virus power and decap of the block by region")
    commands = parser.add_subparsers(dest="mode", required=True)
    for mode, text in (("regions", "virus power and free sites of every region of the die, as TSV"),
                       ("report", "explicit decap against the virus's switched capacitance, as reStructuredText")):
        command = commands.add_parser(mode, help=text)
        command.add_argument("--def", dest="layout_def", required=True)
        command.add_argument("--power", required=True, help="per-instance power of the virus run, instances.tsv")
        command.add_argument("--lef", nargs="+", default=lefs)
        command.add_argument("--corner", help="the analysis corner, such as typ_1p20V_25C, when no power.tcl "
                             "lies beside the power file")
        command.add_argument("--period-ns", type=float, default=7.142)
        command.add_argument("--pitch-um", type=float, default=100.0)
        command.add_argument("--filler", nargs="+", default=["sg13g2_fill_*"])
        command.add_argument("--out", required=True)
        if mode == "report":
            command.add_argument("--capacitance", default="runs/decap_capacitance.tsv")
            command.add_argument("--decap", nargs="+", default=["sg13g2_decap_*"])
            command.add_argument("--goal", type=float, default=9.0, help="the sizing goal, decap over switched capacitance")
    arguments = parser.parse_args()
    if arguments.mode == "regions":
        write_regions(arguments)
    else:
        write_report(arguments)


if __name__ == "__main__":
    main()
