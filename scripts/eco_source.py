#!/usr/bin/env python3
import argparse
import glob
import json
import shutil
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"eco_source: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="copy the frozen RTL and bench, apply the ECO patches, "
                                     "and write the copy's design description")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--patch", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=PERIOD",
                        help="period and target of a clock of the copy, in ns")
    parser.add_argument("--sdc", action="append", default=[], help="the copy's flow constraints, in place of the design's")
    parser.add_argument("--data", action="append", default=[], help="bench data files of the copy, in place of the design's")
    parser.add_argument("--run", action="append", default=[], metavar="NAME",
                        help="a bench run of the copy, after the design's, with its case NAME.hex among the data files")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, out / folder)

    # patches in the order given, each refused if any hunk fails or was applied already
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-r", "-", "-d", str(out), "-i", str(Path(patch).resolve())],
                                capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            print(result.stderr, end="", file=sys.stderr)
            fail(f"{patch} does not apply to the frozen sources")

    # the copy's paths count from the project's root, as the design's do; a file that a patch adds
    # is a new module, read ahead of the frozen ones
    design = json.loads(Path(args.design).read_text())
    added = [str(path.relative_to(out)) for path in sorted((out / "rtl").glob("*.sv")) if not (Path("rtl") / path.name).exists()]
    design["files"] = [str(out / name) for name in added + design["files"]]
    design["bench"]["files"] = [str(out / name) for name in design["bench"]["files"]]
    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            fail(f"{name} is missing from the copy")
    for clock in args.clock:
        port, _, period = clock.partition("=")
        entries = [entry for entry in design["clocks"] if entry["port"] == port]
        if len(entries) != 1:
            fail(f"the design has no clock {port}")
        try:
            entries[0]["period_ns"] = entries[0]["target_ns"] = float(period)
        except ValueError:
            fail(f"{clock} gives no period in ns")
    if args.data:
        design["bench"]["data"] = args.data
    cases = {Path(name).name for pattern in design["bench"]["data"] for name in glob.glob(pattern)}
    for name in args.run:
        plusarg = f"+test={name}"
        if plusarg in design["bench"]["plusargs"]:
            fail(f"the bench already has the run {name}")
        if f"{name}.hex" not in cases:
            fail(f"the bench data holds no case {name}.hex")
        design["bench"]["plusargs"].append(plusarg)
    if args.sdc:
        for name in args.sdc:
            if not Path(name).is_file():
                fail(f"constraints file {name} is missing")
        design["flow"]["sdc"] = args.sdc
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    changed = []
    for folder in ("rtl", "tb"):
        for original in sorted(Path(folder).glob("*")):
            if original.read_bytes() != (out / original).read_bytes():
                changed.append(str(original))
    changed += added
    if not changed:
        fail("the patches changed no file")
    (out / "changed.txt").write_text("".join(f"{name}\n" for name in changed))
    print("changed: " + " ".join(changed))


if __name__ == "__main__":
    main()
