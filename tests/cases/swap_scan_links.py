#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser(
    description="Copies a stitched netlist or DEF with the scan inputs of two flip-flops of one chain swapped.")
parser.add_argument("--chains", required=True, help="chain order of the stitch stage")
parser.add_argument("--chain", type=int, default=0)
parser.add_argument("--positions", type=int, nargs=2, default=(100, 103))
parser.add_argument("design", help="Verilog netlist (.v) or DEF (.def)")
parser.add_argument("output")
arguments = parser.parse_args()

names = {}
with open(arguments.chains) as listing:
    next(listing)
    for line in listing:
        chain, position, name = line.split("\t")[:3]
        names[(int(chain), int(position))] = name
first, second = (names[(arguments.chain, position)] for position in arguments.positions)

with open(arguments.design) as source:
    text = source.read()


def scan_net_verilog(name):
    # the instance statement runs from its escaped name to the first semicolon
    start = re.search(r"sg13g2_sdf\w+ " + re.escape(f"\\{name} "), text).start()
    end = text.index(";", start)
    match = re.search(r"\.SCD\(([^)]*)\)", text[start:end])
    return start + match.start(1), start + match.end(1)


def scan_pin_def(name):
    escaped = re.sub(r"([\[\]])", r"\\\1", name)
    match = re.search(rf"\( {re.escape(escaped)} SCD \)", text)
    start = match.start() + 2
    return start, start + len(escaped)


if arguments.design.endswith(".v"):
    # swap the nets on the two SCD pins
    spans = sorted([scan_net_verilog(first), scan_net_verilog(second)])
else:
    # move each SCD pin onto the other net
    spans = sorted([scan_pin_def(first), scan_pin_def(second)])
(a_start, a_end), (b_start, b_end) = spans
a_text, b_text = text[a_start:a_end], text[b_start:b_end]
text = text[:a_start] + b_text + text[a_end:b_start] + a_text + text[b_end:]
print(f"chain {arguments.chain}: scan inputs of {first} and {second} swapped")

with open(arguments.output, "w") as target:
    target.write(text)
