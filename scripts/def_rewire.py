#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="copy of a layout with one instance pin moved to another net, for failing cases")
parser.add_argument("--def", dest="layout_def", required=True)
parser.add_argument("--pin", required=True, help="INSTANCE/PIN, the instance without escapes")
parser.add_argument("--net", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

text = Path(arguments.layout_def).read_text()
instance, _, pin = arguments.pin.rpartition("/")
escaped = re.sub(r"([\[\]])", r"\\\\\1", instance)
connection = re.compile(rf"\(\s*{re.escape(escaped)}\s+{re.escape(pin)}\s*\)|\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")
found = connection.findall(text)
if len(found) != 1:
    sys.exit(f"def_rewire: FAIL {arguments.pin} found {len(found)} times in {arguments.layout_def}")
text = connection.sub("", text)
start = re.search(r"^NETS \d+ ;", text, re.M)
if not start:
    sys.exit(f"def_rewire: FAIL {arguments.layout_def} has no NETS section")
head, nets = text[:start.end()], text[start.end():]
target = re.compile(rf"^(\s*- {re.escape(arguments.net)})(\s)", re.M)
if len(target.findall(nets)) != 1:
    sys.exit(f"def_rewire: FAIL net {arguments.net} not found once in the NETS of {arguments.layout_def}")
text = head + target.sub(lambda match: f"{match.group(1)} {found[0]}{match.group(2)}", nets, count=1)
Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
Path(arguments.out).write_text(text)
print(f"def_rewire: {arguments.pin} moved to {arguments.net} in {arguments.out}")
