#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# outputs that must be known in reset and after it, and those held only while in reset
CONTROL = ["vec_ready", "edge_valid", "edge_overflow", "match_restart", "status_late", "status_overflow",
           "status_error", "status_active", "tdo"]
RESET_REGISTERS = ["edge_fraction", "edge_type", "edge_domain", "edge_merged", "match_timestamp"]
# the last flip-flop of a chain can be a capture register at the SRAM pins, which loads the read data
# at every edge and is unknown after reset until the first read
IN_RESET_ONLY = ["scan_out"]

RULES = {}
RULES.update({port: ("control", {"reset", "run"}) for port in CONTROL})
RULES.update({port: ("reset register", {"reset", "run"}) for port in RESET_REGISTERS})
RULES.update({port: ("in reset only", {"reset"}) for port in IN_RESET_ONLY})


def cannot_run(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def design_outputs(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        cannot_run(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    return re.findall(r"\boutput\s+(?:logic\s+|wire\s+)?(?:\[\d+:\d+\]\s+)?(\w+)", text[start.end():end])


parser = argparse.ArgumentParser(description="judges a four-state reset run: no held output may be unknown")
parser.add_argument("--log", required=True)
parser.add_argument("--design", required=True, help="the Verilog that ran, for its list of outputs")
parser.add_argument("--top", default="crumhorn_tmu")
parser.add_argument("--cycles", type=int, default=300, help="fewest clk samples the run must show")
parser.add_argument("--out", help="summary file")
arguments = parser.parse_args()

log = Path(arguments.log)
if not log.is_file():
    cannot_run(f"no log {log}")

outputs = design_outputs(arguments.design, arguments.top)
if not outputs:
    cannot_run(f"{arguments.design}: {arguments.top} has no outputs")
unruled = [port for port in outputs if port not in RULES]
if unruled:
    cannot_run(f"outputs without a rule: {unruled}")

checked = {}
unknown = {}
start_unknown = None
end = None
released = False
for number, line in enumerate(log.read_text().splitlines(), 1):
    fields = line.split()
    if not fields or fields[0] not in ("START", "PORT", "UNKNOWN", "END", "RESET"):
        continue
    try:
        if fields[0] == "START":
            start_unknown = int(fields[2])
        elif fields[0] == "PORT":
            checked[fields[1]] = int(fields[2])
        elif fields[0] == "RESET":
            released = released or fields[1] == "released"
        elif fields[0] == "UNKNOWN":
            time, phase, port, mask = float(fields[1]), fields[2], fields[3], int(fields[4], 16)
            if phase not in ("reset", "run"):
                raise ValueError(phase)
            entry = unknown.setdefault((port, phase), [0, time, 0])
            entry[0] += 1
            entry[2] |= mask
        else:
            end = dict(zip(fields[1::2], (int(value) for value in fields[2::2])))
    except (IndexError, ValueError):
        cannot_run(f"{log}:{number}: unreadable line: {line}")

if start_unknown is None or end is None or not released:
    cannot_run(f"{log}: the run did not start, release the resets and end")
if start_unknown == 0:
    cannot_run(f"{log}: no output was unknown before reset, so the run did not start from X")
if end.get("clk_samples", 0) < arguments.cycles or end.get("tck_samples", 0) < 2:
    cannot_run(f"{log}: too few samples ({end})")
missing = [port for port in outputs if port not in checked]
if missing:
    cannot_run(f"outputs that the testbench never sampled: {missing}")

lines = ["port\tbits\trule\tunknown_in_reset\tunknown_after_reset\tfirst_ns\tbits_unknown\tverdict"]
failures = []
for port in outputs:
    rule, phases = RULES[port]
    counts = {phase: unknown.get((port, phase), [0, None, 0]) for phase in ("reset", "run")}
    held = [phase for phase in ("reset", "run") if phase in phases and counts[phase][0]]
    seen = [counts[phase] for phase in ("reset", "run") if counts[phase][0]]
    first = f"{min(entry[1] for entry in seen):.3f}" if seen else "-"
    mask = 0
    for entry in seen:
        mask |= entry[2]
    verdict = "FAIL" if held else ("note" if seen else "ok")
    lines.append(f"{port}\t{checked[port]}\t{rule}\t{counts['reset'][0]}\t{counts['run'][0]}\t{first}\t"
                 f"{mask:x}\t{verdict}")
    if held:
        failures.append(f"{port} unknown in {' and '.join(held)} (bits {mask:x}, first at {first} ns)")
lines.append(f"samples: {end['clk_samples']} of clk, {end['tck_samples']} of tck; "
             f"{start_unknown} output bits unknown before reset")
text = "\n".join(lines) + "\n" + "".join(f"FAIL {failure}\n" for failure in failures)
text += "PASS\n" if not failures else ""
print(text, end="")
if arguments.out:
    Path(arguments.out).write_text(text)
sys.exit(1 if failures else 0)
