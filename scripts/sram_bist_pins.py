#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"sram_bist_pins: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def parse_pin(text):
    match = re.fullmatch(r"(\w+)=(\w+):([01])", text)
    if not match:
        fail(f"--pin {text} is not PIN=ENABLE:VALUE")
    return match.group(1), match.group(2), match.group(3)


def main():
    parser = argparse.ArgumentParser(description="feed a macro's test-path pin through its test enable, as the macro reads it, "
                                     "in a gate netlist written by Yosys with -noexpr")
    parser.add_argument("netlist")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--count", type=int, required=True, help="instances of the cell that the netlist must hold")
    parser.add_argument("--pin", action="append", required=True, metavar="PIN=ENABLE:VALUE",
                        help="PIN reads ENABLE ? PIN : VALUE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = [parse_pin(text) for text in args.pin]
    path = Path(args.netlist)
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()

    # instances of the cell, each up to its closing line
    start_pattern = re.compile(rf"^  {re.escape(args.cell)} (\S+) +\($")
    connection_pattern = re.compile(r"^    \.(\w+)\((.*)\),?$")
    output = []
    added = []
    first = None
    instances = 0
    index = 0
    while index < len(lines):
        line = lines[index]
        match = start_pattern.match(line)
        if not match:
            output.append(line)
            index += 1
            continue
        instance = match.group(1)
        name = instance.lstrip("\\")
        instances += 1
        if first is None:
            first = len(output)
        body = []
        index += 1
        while index < len(lines) and lines[index] != "  );":
            if not connection_pattern.match(lines[index]):
                fail(f"{path}:{index + 1}: cannot parse the connection in {instance}: {lines[index].strip()}")
            body.append(lines[index])
            index += 1
        if index == len(lines):
            fail(f"{path}: instance {instance} has no end")
        nets = {connection_pattern.match(entry).group(1): connection_pattern.match(entry).group(2) for entry in body}

        # the macro selects its test-path inputs by the enable, so the pin is read only while it is high
        for pin, enable, value in pins:
            if pin not in nets or enable not in nets:
                fail(f"{path}: instance {instance} does not connect {pin} and {enable}")
            wire = f"\\{name}.{pin}_read "
            added.append(f"  wire {wire};")
            added.append(f"  \\$_MUX_  \\{name}.{pin}_select  (")
            added.append(f"    .A(1'h{value}),")
            added.append(f"    .B({nets[pin]}),")
            added.append(f"    .S({nets[enable]}),")
            added.append(f"    .Y({wire})")
            added.append("  );")
            body = [re.sub(rf"^(    \.{pin}\().*(\),?)$", lambda found: found.group(1) + wire + found.group(2), entry)
                    for entry in body]
        output.append(line)
        output.extend(body)
        output.append(lines[index])
        index += 1

    if instances == 0 or instances != args.count:
        fail(f"{path} holds {instances} instances of {args.cell}, not {args.count}")
    # the new wires and selects go ahead of the first instance, because a name must be declared before use
    output[first:first] = added
    Path(args.out).write_text("\n".join(output) + "\n")
    print(f"sram_bist_pins: {instances} instances of {args.cell}, pins {', '.join(pin for pin, _, _ in pins)} "
          f"read through their enables, in {args.out}")


if __name__ == "__main__":
    main()
