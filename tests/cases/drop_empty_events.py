#!/usr/bin/env python3
import argparse
import sys

TAG_HEADER = 0x01
TAG_MATCH = 0x03

parser = argparse.ArgumentParser(
    description="Copies a bench case without its match events that name no domain, keeping each segment's record count.")
parser.add_argument("case")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.case) as source:
    records = [int(line, 16) for line in source if line.strip()]

kept = []
header = None
dropped = 0
for value in records:
    tag = value >> 184
    if tag == TAG_HEADER:
        header = len(kept)
    elif tag == TAG_MATCH and value & 0xFF == 0:
        dropped += 1
        # the body count sits in bits 63:32 of the header
        kept[header] -= 1 << 32
        continue
    kept.append(value)
if dropped == 0:
    sys.exit(f"{arguments.case} holds no match event without a domain")
print(f"{dropped} match events without a domain dropped")

with open(arguments.output, "w") as target:
    target.write("".join(f"{value:048x}\n" for value in kept))
