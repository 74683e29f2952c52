#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="copy of the sign-off's mutated netlist in which the select bit of a "
                                                 "mutant also stops its register from taking a withdrawal outside IDLE")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mutant", type=int, required=True)
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"drop_withdrawal: {args.netlist} is missing")
    text = Path(args.netlist).read_text()

    # the mutant's own net, the register's next value that chooses it, and the register
    gated = re.search(rf"^  assign (\w+) = (\w+) & ~\((\w+)\[{args.mutant}\]\);$", text, re.M)
    if not gated:
        sys.exit(f"drop_withdrawal: no gate of select bit {args.mutant} in {args.netlist}")
    mutant_net, _, select = gated.groups()
    choice = re.search(rf"^  assign (\w+) = (\w+) \? {mutant_net} : (\w+);$", text, re.M)
    if not choice:
        sys.exit(f"drop_withdrawal: no next value chooses {mutant_net} in {args.netlist}")
    next_net, state_idle, other = choice.groups()
    register = re.search(rf"^    else (\w+) <= {next_net};$", text, re.M)
    if not register:
        sys.exit(f"drop_withdrawal: no register takes {next_net} in {args.netlist}")

    # outside IDLE the register holds instead of taking the withdrawal
    held = (f"  assign {next_net} = {state_idle} ? {mutant_net} : "
            f"({select}[{args.mutant}] ? {register.group(1)} : {other});")
    Path(args.output).write_text(text[:choice.start()] + held + text[choice.end():])
    print(f"drop_withdrawal: {choice.group(0).strip()} became {held.strip()}")


if __name__ == "__main__":
    main()
