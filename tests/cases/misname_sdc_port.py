#!/usr/bin/env python3
"""Copy the constraints with one port misnamed, as a case that the SDC reader must refuse."""
import argparse
import pathlib
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("target", type=pathlib.Path)
args = parser.parse_args()

args.target.mkdir(parents=True, exist_ok=True)
for sdc in sorted(args.source.glob("*.sdc")):
    shutil.copy(sdc, args.target / sdc.name)

budgets = args.target / "budgets.sdc"
text = budgets.read_text()
wrong = text.replace("get_ports {match_valid match_domains*}", "get_ports {match_vaild match_domains*}")
if wrong == text:
    raise SystemExit("misname_sdc_port: the match_valid budget line was not found")
budgets.write_text(wrong)
