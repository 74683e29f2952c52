#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copies a netlist with the reset pin of one register tied high, so that it keeps its start value.")
parser.add_argument("--register", default="u_status.status_late[0]", help="register name as the RTL gives it")
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as source:
    text = source.read()

# the register's instance runs from its escaped name, which ends in the cell kind, to the first semicolon
starts = [match.start() for match in re.finditer(r"\\" + re.escape(arguments.register) + r"\$\S* ", text)]
if len(starts) != 1:
    sys.exit(f"{arguments.netlist}: {len(starts)} instances of {arguments.register}")
end = text.index(";", starts[0])
statement, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[starts[0]:end])
if count != 1:
    sys.exit(f"{arguments.register} has no reset pin")
with open(arguments.output, "w") as copy:
    copy.write(text[:starts[0]] + statement + text[end:])
print(f"reset of {arguments.register} tied high")
