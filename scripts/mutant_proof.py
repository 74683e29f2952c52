#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PROVED = 0
REFUTED = 1
UNDECIDED = 2


def fail(message):
    print(f"mutant_proof: UNDECIDED {message}")
    sys.exit(UNDECIDED)


def read_interface(module, files, folder):
    ports_file = folder / "ports.json"
    exposed_file = folder / "exposed.json"
    script = (f"read_slang --top {module} {' '.join(str(name) for name in files)}; "
              f"write_json {ports_file}; expose -dff; write_json {exposed_file}")
    result = subprocess.run(["yosys", "-q", "-l", str(folder / "interface.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        fail(f"yosys cannot read {module} from {files[0].parent}")

    own = {name: (entry["direction"], len(entry["bits"]))
           for name, entry in json.loads(ports_file.read_text())["modules"][module]["ports"].items()}

    # a register that drives an output port directly keeps its port name and is not exposed again
    exposed = json.loads(exposed_file.read_text())["modules"][module]
    register_bits = {bit for cell in exposed["cells"].values() for bit in cell["connections"].get("Q", [])}
    registers = {name: len(entry["bits"]) for name, entry in exposed["ports"].items()
                 if entry["direction"] == "output" and set(entry["bits"]) <= register_bits}
    return own, registers


def local_name(prefix, port):
    return prefix + "_" + re.sub(r"\W", "_", port)


def port_name(port):
    return port if re.fullmatch(r"[A-Za-z_]\w*", port) else f"\\{port} "


def declare(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_harness(path, module, clock, ports, registers):
    inputs = [(name, width) for name, (direction, width) in ports.items() if direction == "input"]
    outputs = [(name, width) for name, (direction, width) in ports.items() if direction == "output"]
    internal = {name: width for name, width in registers.items() if name not in ports}

    def register(copy, name):
        return local_name(copy, name) if name in ports else local_name(copy + "_register", name)

    lines = ["module mutant_proof ("]
    lines.append(",\n".join(f"  input logic {declare(width)}{name}" for name, width in inputs))
    lines.append(");")
    lines.append("")

    for copy in ("original", "mutant"):
        for name, width in outputs:
            lines.append(f"  logic {declare(width)}{local_name(copy, name)};")
        for name, width in internal.items():
            lines.append(f"  logic {declare(width)}{register(copy, name)};")
    lines.append("")

    for copy in ("original", "mutant"):
        connections = [f".{name}({name})" for name, _ in inputs]
        connections += [f".{name}({local_name(copy, name)})" for name, _ in outputs]
        connections += [f".{port_name(name)}({register(copy, name)})" for name in internal]
        lines.append(f"  {module}_{copy} u_{copy} (")
        lines.append(",\n".join("    " + connection for connection in connections))
        lines.append("  );")
        lines.append("")

    # first_cycle holds 1 until the first clock edge, and the start assumptions apply only there
    lines.append("  logic first_cycle = 1'b1;")
    lines.append(f"  always_ff @(posedge {clock}) first_cycle <= 1'b0;")
    lines.append("")
    lines.append("  always_comb begin")
    lines.append("    if (first_cycle) begin")
    for name in registers:
        lines.append(f"      {local_name('start', name)}: assume ({register('original', name)} == {register('mutant', name)});")
    lines.append("    end")
    for name, _ in outputs:
        lines.append(f"    {name}_equal: assert ({local_name('original', name)} == {local_name('mutant', name)});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return [name for name, _ in outputs]


def main():
    parser = argparse.ArgumentParser(description="prove a module of the RTL equal at its outputs to a patched copy")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--module", default="tmu_mbist")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # patched copy
    design_files = [Path(name) for name in json.loads(Path(args.design).read_text())["files"]]
    shutil.copytree("rtl", out / "mutant" / "rtl")
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-r", "-",
                             "-d", str(out / "mutant"), "-i", str(Path(args.patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="")
        fail(f"{args.patch} does not apply to rtl/")
    changed = [name for name in design_files if name.read_bytes() != (out / "mutant" / name).read_bytes()]
    if not changed:
        fail(f"{args.patch} changes no file of the design")
    original_files = [name.resolve() for name in design_files]
    mutant_files = [out / "mutant" / name for name in design_files]

    # ports and registers of both copies
    (out / "original").mkdir()
    ports, registers = read_interface(args.module, original_files, out / "original")
    mutant_ports, mutant_registers = read_interface(args.module, mutant_files, out / "mutant")
    if mutant_ports != ports:
        fail(f"{args.patch} changes the ports of {args.module}")
    if ports.get(args.clock) != ("input", 1):
        fail(f"{args.module} has no clock input {args.clock}")
    shared = {name: width for name, width in registers.items() if mutant_registers.get(name) == width}
    for name in sorted(set(registers) ^ set(mutant_registers)):
        print(f"mutant_proof: register {name} is in one copy only and starts free")

    harness = out / "mutant_proof.sv"
    outputs = write_harness(harness, args.module, args.clock, ports, shared)

    # the copies are renamed as they are read, and their registers become ports for the first-cycle assumption
    script = [
        f"read_slang --top {args.module} {' '.join(str(name) for name in original_files)}",
        f"rename {args.module} {args.module}_original",
        f"read_slang --top {args.module} {' '.join(str(name) for name in mutant_files)}",
        f"rename {args.module} {args.module}_mutant",
        f"expose -dff {args.module}_original {args.module}_mutant",
        f"read_slang --top mutant_proof {harness}",
        "prep -top mutant_proof",
    ]
    # with multiclock off the asynchronous resets are sampled once a cycle, which is as fine as the
    # outputs are compared; a counterexample is replayed in simulation, because its replay on an SMT
    # solver takes more than ten minutes for a trace as long as a full march
    (out / "mutant_proof.sby").write_text(
        "[options]\n"
        "mode prove\n"
        "multiclock off\n"
        "vcd_sim on\n"
        f"timeout {args.timeout}\n"
        "\n"
        "[engines]\n"
        "abc pdr\n"
        "\n"
        "[script]\n" + "\n".join(script) + "\n")

    # sby stops at its own timeout, and its process group is ended here only if it hangs beyond that
    sys.stdout.flush()
    start = time.monotonic()
    process = subprocess.Popen(["sby", "-f", "-d", str(out / "proof"), str(out / "mutant_proof.sby")],
                               stderr=subprocess.STDOUT, start_new_session=True)
    try:
        process.wait(timeout=args.timeout + 300)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, 9)
        process.wait()
        fail(f"sby did not stop within {args.timeout + 300} s")
    seconds = time.monotonic() - start
    log = (out / "proof" / "logfile.txt").read_text() if (out / "proof" / "logfile.txt").exists() else ""
    done = re.findall(r"DONE \((\w+), rc=\d+\)", log)
    status = done[-1] if done else "ERROR"

    summary = (f"{args.module} against its copy with {args.patch}, {len(outputs)} outputs, "
               f"{len(shared)} registers equal in the first cycle, abc pdr, {seconds:.0f} s")
    if status == "PASS":
        print(f"mutant_proof: PROVED {summary}")
        return PROVED
    if status == "FAIL":
        failed = re.findall(r"failed assertion mutant_proof\.(\w+) at \S+ step (\d+)", log)
        trace = re.findall(r"counterexample trace: (\S+)", log)
        if not failed or not trace:
            fail(f"sby reported FAIL without a failed assertion and its trace, {summary}")
        differences = ", ".join(f"{name} at step {step}" for name, step in failed)
        print(f"mutant_proof: REFUTED {summary}, failed {differences}, trace {trace[0]}")
        return REFUTED
    fail(f"sby ended with {status}, {summary}")


if __name__ == "__main__":
    sys.exit(main())
