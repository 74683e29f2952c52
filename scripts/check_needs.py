#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# how to get each program that the README names; the team's tools are described in tools/README.rst
PROGRAMS = {
    "python3": "install Python 3.11 or later",
    "signoff": "install the sign-off command",
    "openroad": "install OpenROAD",
    "klayout": "install KLayout",
    "verilator": "install Verilator, which signoff runs for the bench",
    "yosys": "install Yosys, which signoff runs for the netlist reads and the mutants",
    "git": "install git, which signoff runs for the lock",
}
OTHER_PROGRAM = "install it (the team's tools: tools/README.rst, named in tools/tools.mk)"

# modules of the standard library that came in a later Python
STANDARD_SINCE = {"tomllib": "3.11"}

# imports each module named on the command line and prints the missing ones, one a line
IMPORT_EACH = """
import importlib, sys
for name in sys.argv[1:]:
    try:
        importlib.import_module(name)
    except Exception as error:
        print(name + "\\t" + (str(error).splitlines() or [type(error).__name__])[0])
"""


def requirements():
    try:
        lines = (ROOT / "requirements.txt").read_text().splitlines()
    except OSError:
        return set()
    return {match[0].lower() for line in lines if (match := re.match(r"[A-Za-z0-9_.-]+", line.strip()))}


def missing_modules(interpreter, modules):
    """Missing modules with the reason of each, or None for all when the interpreter does not run."""
    try:
        run = subprocess.run([interpreter, "-c", IMPORT_EACH, *modules], capture_output=True, text=True, cwd=ROOT)
    except OSError as error:
        return {module: f"{interpreter} does not run ({error.strerror})" for module in modules}
    if run.returncode != 0:
        reason = (run.stderr.strip().splitlines() or [f"exit {run.returncode}"])[-1]
        return {module: f"{interpreter} does not run ({reason})" for module in modules}
    return dict(line.split("\t", 1) for line in run.stdout.splitlines() if "\t" in line)


def module_hint(module, pip):
    if module in STANDARD_SINCE:
        return f"part of Python {STANDARD_SINCE[module]} and later: install a newer Python 3"
    package = module.split(".")[0]
    if package.lower() in requirements():
        return f"install the project's packages: {pip} -m pip install -r requirements.txt"
    return f"install it: {pip} -m pip install {package}"


def main(argv=None):
    parser = argparse.ArgumentParser(description="check the programs, modules, variables and files that a make target needs")
    parser.add_argument("--programs", "--program", nargs="+", default=[], metavar="NAME", action="extend",
                        help="programs that must be found on PATH")
    parser.add_argument("--modules", "--module", nargs="+", default=[], metavar="NAME", action="extend",
                        help="Python modules that python3 (this interpreter) must import")
    parser.add_argument("--pyexe-modules", "--pyexe-module", nargs="+", default=[], metavar="NAME", action="extend",
                        help="Python modules that $PYTHON_EXE must import, where it is set")
    parser.add_argument("--env", nargs="+", default=[], metavar="NAME", action="extend",
                        help="environment variables that must be set and not empty")
    parser.add_argument("--files", "--file", nargs="+", default=[], metavar="PATH", action="extend",
                        help="files that must exist, such as the kit's Liberty")
    parser.add_argument("--label", default="this target", help="what needs them, for the messages")
    args = parser.parse_args(argv)

    missing = []
    for program in dict.fromkeys(args.programs):
        if shutil.which(program) is None:
            missing.append(f"program {program}: not found on PATH; {PROGRAMS.get(program, OTHER_PROGRAM)} and put it on PATH")

    modules = list(dict.fromkeys(args.modules))
    for module, reason in (missing_modules(sys.executable, modules) if modules else {}).items():
        missing.append(f"Python module {module}: python3 ({sys.executable}) cannot import it ({reason}); "
                       + module_hint(module, "python3"))

    # $PYTHON_EXE names the Python that has the kit's packages; where it is not set, signoff uses its own
    pyexe = os.environ.get("PYTHON_EXE", "")
    pyexe_modules = list(dict.fromkeys(args.pyexe_modules))
    if pyexe and pyexe_modules:
        for module, reason in missing_modules(pyexe, pyexe_modules).items():
            missing.append(f"Python module {module}: $PYTHON_EXE ({pyexe}) cannot import it ({reason}); "
                           + module_hint(module, "$PYTHON_EXE"))

    for name in dict.fromkeys(args.env):
        if not os.environ.get(name):
            missing.append(f"environment variable {name}: not set; export it as README.md (Building) says")

    for path in dict.fromkeys(args.files):
        if not Path(path).is_file():
            missing.append(f"file {path}: not found; install the IHP SG13G2 kit and the flow's platform "
                           "under $PDK_ROOT and $FLOW_HOME")

    checked = len(set(args.programs)) + len(modules) + (len(pyexe_modules) if pyexe else 0) + len(set(args.env)) \
        + len(set(args.files))
    if missing:
        print(f"check_needs: {args.label} cannot start, {len(missing)} of {checked} needs are missing:", file=sys.stderr)
        for line in missing:
            print(f"  {line}", file=sys.stderr)
        return 1
    print(f"check_needs: {args.label}: every need present ({checked} checked)", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
