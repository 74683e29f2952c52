#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f"mixed_source: FAIL {message}", file=sys.stderr)
    sys.exit(1)


PORT = re.compile(r"^  (input|output)\s+logic\s*((?:\[[^\]]+\])*)\s*(\w+),?$")


def ports(path):
    text = path.read_text().splitlines()
    found = {}
    header = None
    for number, line in enumerate(text):
        if header is None and (re.match(r"^module \w+ \($", line) or line == ") ("):
            header = number
            continue
        if header is not None:
            if line == ");":
                return text, header, found
            match = PORT.match(line)
            if match:
                found[match.group(3)] = (match.group(1), match.group(2) or "")
            elif line.strip() and not line.strip().startswith("//") and not line.strip().startswith("/*"):
                fail(f"{path}:{number + 1}: cannot parse the port line: {line.strip()}")
    fail(f"{path}: no port list")


def main():
    parser = argparse.ArgumentParser(description="a copy of one release's RTL with some modules taken from another release, "
                                     "each given the ports that it lacks: inputs unread, outputs driven low")
    parser.add_argument("--base", required=True, help="the RTL folder whose files are kept")
    parser.add_argument("--other", required=True, help="the RTL folder of the modules taken")
    parser.add_argument("--module", action="append", default=[], help="a module taken from --other")
    parser.add_argument("--ungate", action="append", default=[], metavar="MODULE:GATE",
                        help="a clock gate of a module kept from --base that is taken out, its registers then clocked by clk")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = Path(args.base)
    other = Path(args.other)
    out = Path(args.out)
    if not base.is_dir() or not other.is_dir():
        fail(f"{base} or {other} is missing")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(base, out)

    for module in args.module:
        kept, taken = base / f"{module}.sv", other / f"{module}.sv"
        if not kept.is_file() or not taken.is_file():
            fail(f"{module}.sv is missing from {base} or {other}")
        _, _, wanted = ports(kept)
        text, header, present = ports(taken)
        missing = [name for name in wanted if name not in present]
        extra = [name for name in present if name not in wanted]
        if extra:
            fail(f"{taken} has ports that {kept} lacks: {', '.join(extra)}")

        # an output that the module already holds as an inner signal becomes a port; the other
        # lacking outputs are driven low
        inner = {}
        for name in missing:
            pattern = re.compile(rf"^\s*logic\s*(?:\[[^\]]+\])*\s*{name};$")
            lines = [index for index, line in enumerate(text) if pattern.match(line)]
            if len(lines) > 1:
                fail(f"{taken} declares {name} {len(lines)} times")
            if lines:
                inner[name] = lines[0]
        for index in sorted(inner.values(), reverse=True):
            del text[index]

        # the lacking ports go first, so that the last port keeps its own line
        declarations = [f"  {wanted[name][0]:<7}logic {wanted[name][1]} {name},".replace("  ,", ",") for name in missing]
        drives = [f"  assign {name} = '0;" for name in missing if wanted[name][0] == "output" and name not in inner]
        text[header + 1:header + 1] = declarations
        end = len(text) - 1 - text[::-1].index("endmodule")
        text[end:end] = drives + ([""] if drives else [])
        (out / f"{module}.sv").write_text("\n".join(text) + "\n")
        print(f"mixed_source: {module} from {other}, ports added: {', '.join(missing) or 'none'}")

    for entry in args.ungate:
        if entry.count(":") != 1:
            fail(f"--ungate {entry} is not MODULE:GATE")
        module, gate = entry.split(":")
        if module in args.module:
            fail(f"--ungate {entry} names a module taken from {other}")
        ungate(out / f"{module}.sv", gate)


def ungate(path, gate):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text().splitlines()
    starts = [index for index, line in enumerate(text) if re.match(rf"^\s*tmu_clock_gate {gate} \($", line)]
    if len(starts) != 1:
        fail(f"{path}: {len(starts)} clock gates named {gate}")
    start = starts[0]
    end = start
    while end < len(text) and text[end].strip() != ");":
        end += 1
    if end == len(text):
        fail(f"{path}: the gate {gate} has no end")
    clocks = [re.match(r"^\s*\.gated_clk\s*\((\w+)((?:\[\w+\])?)\)$", line) for line in text[start:end]]
    clocks = [match for match in clocks if match]
    if len(clocks) != 1:
        fail(f"{path}: the gate {gate} has no plain gated_clk connection")
    clock, select = clocks[0].group(1), clocks[0].group(2)

    # the gate, a blank line after it and the declaration of its clock go
    del text[start:end + 1]
    if start < len(text) and not text[start].strip():
        del text[start]
    declarations = [index for index, line in enumerate(text) if re.match(rf"^\s*logic\s+(?:\[[^\]]+\]\s*)?{clock};$", line)]
    if len(declarations) != 1:
        fail(f"{path}: {clock} is declared {len(declarations)} times as a plain logic")
    del text[declarations[0]]

    edge = f"posedge {clock}{select} "
    blocks = [index for index, line in enumerate(text) if edge in line]
    if not blocks:
        fail(f"{path}: no register is clocked by {clock}")
    for index in blocks:
        text[index] = text[index].replace(edge, "posedge clk ")
    if any(re.search(rf"\b{clock}\b", line) for line in text):
        fail(f"{path}: {clock} is still read after the gate {gate} is taken out")
    path.write_text("\n".join(text) + "\n")
    print(f"mixed_source: {gate} taken out of {path.stem}, {len(blocks)} blocks on clk")


if __name__ == "__main__":
    main()
