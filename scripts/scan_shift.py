#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 40
HELD = {"scan_en": "1", "trst_n": "0", "rst_n": "1", "tms": "1"}


def read_lengths(path):
    lengths = {}
    with open(path) as listing:
        next(listing)
        for line in listing:
            chain = int(line.split("\t")[0])
            lengths[chain] = lengths.get(chain, 0) + 1
    return [lengths[chain] for chain in sorted(lengths)]


def read_ports(netlist, top):
    ports = []
    inside = False
    for line in open(netlist):
        if line.startswith(f"module {top} "):
            inside = True
        elif inside:
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"\s*(wire|sg13g2_|RM_IHP|endmodule)", line):
                break
    if not ports:
        sys.exit(f"{netlist} has no module {top}")
    return ports


def pattern_words(chains, cycles, seed):
    draw = random.Random(seed)
    return [draw.getrandbits(chains) for _ in range(cycles)]


def write_bench(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    lengths = read_lengths(arguments.chains)
    chains = len(lengths)
    # every chain shows at least one full load of the pattern at its output
    cycles = 2 * max(lengths) + 16
    words = pattern_words(chains, cycles, arguments.seed)
    (out / "pattern.mem").write_text("".join(f"{word:0{chains}b}\n" for word in words))

    ports = read_ports(arguments.netlist, arguments.top)
    names = {name for _, _, name in ports}
    missing = [name for name in ("clk", "scan_in", "scan_out", "test_mode", *HELD) if name not in names]
    if missing:
        sys.exit(f"{arguments.netlist}: {arguments.top} lacks the ports {missing}")
    values = dict(HELD, test_mode=str(arguments.test_mode))
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width + ' ' if width else ''}{name};")
    lines += [
        f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "",
        f"  {arguments.top} dut (",
        ",\n".join(f"    .{name}({name})" for _, _, name in ports),
        "  );",
        "",
        f"  always #{SHIFT_PERIOD_NS // 2} clk = ~clk;",
        "",
        "  initial begin",
        f'    $readmemb("{out / "pattern.mem"}", pattern);',
    ]
    for direction, _, name in ports:
        if direction == "input" and name != "scan_in":
            lines.append(f"    {name} = {values.get(name, '0')};")
    # scan_out is read just before each rising edge, so bit k of the pattern must be seen in
    # sample k + length
    lines += [
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        '      $display("SHIFT %0d %b", cycle, scan_out);',
        "      scan_in = pattern[cycle];",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    bench = out / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines))
    files = [arguments.netlist, str(bench), *arguments.model] + [f"-v {library}" for library in arguments.library]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan shift bench: {chains} chains of {min(lengths)} to {max(lengths)}, {cycles} cycles, test_mode {arguments.test_mode}")


def first_delay(seen, expected):
    """Shortest delay at which the stream seen repeats the pattern over at least 64 samples."""
    for delay in range(1, len(seen) - 63):
        if all(seen[cycle] == expected[cycle - delay] for cycle in range(delay, len(seen))):
            return delay
    return None


def check_run(arguments):
    out = Path(arguments.out)
    lengths = read_lengths(arguments.chains)
    chains = len(lengths)
    words = [line.strip() for line in open(out / "pattern.mem")]
    expected = [[word[chains - 1 - chain] for word in words] for chain in range(chains)]
    cycles = len(expected[0])

    samples = {}
    done = False
    for line in open(arguments.log):
        match = re.match(r"SHIFT (\d+) ([01xzXZ]+)\s*$", line)
        if match:
            samples[int(match.group(1))] = match.group(2).lower()
        elif line.startswith("SHIFT DONE"):
            done = True
    if not done or sorted(samples) != list(range(cycles)) or any(len(word) != chains for word in samples.values()):
        print(f"scan shift: {arguments.log} holds {len(samples)} of {cycles} samples and {'an' if done else 'no'} end")
        return 2

    failed = 0
    print("chain\tlength\tchecked\twrong\tfirst_wrong\tdelay_seen")
    for chain, length in enumerate(lengths):
        seen = [samples[cycle][chains - 1 - chain] for cycle in range(cycles)]
        wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != expected[chain][cycle - length]]
        delay = first_delay(seen, expected[chain])
        print(f"{chain}\t{length}\t{cycles - length}\t{len(wrong)}\t{wrong[0] if wrong else '-'}\t{delay if delay else 'none'}")
        if wrong or delay != length:
            failed += 1
    if failed:
        print(f"scan shift: {failed} of {chains} chains FAIL")
        return 1
    print(f"scan shift: all {chains} chains pass, each bit seen after exactly the chain's length")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Shifts a random pattern through every scan chain of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the testbench, the pattern and the file list")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True, help="chain order of the stitch stage")
    bench.add_argument("--top", default="crumhorn_tmu")
    bench.add_argument("--test-mode", type=int, choices=(0, 1), default=1)
    bench.add_argument("--model", action="append", default=[], help="model compiled with the netlist")
    bench.add_argument("--library", action="append", default=[], help="cell library searched for modules")
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--out", required=True)
    check = commands.add_parser("check", help="compare a simulation log with the pattern")
    check.add_argument("--chains", required=True)
    check.add_argument("--out", required=True, help="folder of the bench")
    check.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        write_bench(arguments)
        return 0
    # exit code 1 is kept for chains that shift wrongly, so a run that can't be judged gives 2
    try:
        return check_run(arguments)
    except (OSError, ValueError, IndexError, KeyError) as problem:
        print(f"scan shift: cannot judge the run: {problem}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
