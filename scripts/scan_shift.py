#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist.

Each chain is traced back from its scan output to its scan input, which
gives its length and its inversions. The testbench then shifts a random
pattern through every chain at once, with the shift clock on every clock pin
that the options name, and checks that each chain returns the pattern after
exactly its length in cycles.
"""

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s()]+)?\s*\)")
NET = re.compile(r"\\\S+|[^\s,{}]+")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
MODULE = re.compile(r"^module\s+(\w+)\s*\((.*?)\);", re.M | re.S)
MODEL_PORT = re.compile(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", re.M)


def fail(message):
    print(f"scan shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_outputs(models):
    """Output pins of every cell model."""
    outputs = {}
    text = open(models).read()
    for match in MODULE.finditer(text):
        body = text[match.end():text.find("endmodule", match.end())]
        outputs[match.group(1)] = set(MODEL_PORT.findall(body))
    return outputs


class Module:
    """A flat netlist module: ports, instances with their pins (bus pins by
    bit), and the nets that assign statements join."""

    def __init__(self, path, top):
        text = open(path).read()
        start = re.search(rf"^module\s+{re.escape(top)}\b", text, re.M)
        if not start:
            fail(f"no module {top} in {path}")
        body = text[start.start():text.find("endmodule", start.end())]
        self.name = top
        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            self.ports[name] = (direction, int(high) if high else None, int(low) if low else None)
        self.instances = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith("{"):
                    bits = NET.findall(net[1:-1])
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit.strip()
                elif net:
                    pins[pin] = net.strip()
            self.instances[name.strip()] = (cell, pins)
        self.aliases = {}
        for line in re.findall(r"^\s*assign\s+(.*?);", body, re.M):
            match = re.fullmatch(r"(\\\S+|[\w$.\[\]]+)\s*=\s*(\\\S+|[\w$.\[\]]+)\s*", line)
            if not match:
                fail(f"{path}: cannot follow 'assign {line}'")
            self.aliases[match.group(1)] = match.group(2)

    def output_bits(self):
        bits = set()
        for name, (direction, high, low) in self.ports.items():
            if direction == "output":
                bits |= {name} if high is None else {f"{name}[{bit}]" for bit in range(low, high + 1)}
        return bits


def trace_chains(module, outputs, blocks, bits):
    """Each chain from its scan output back to its scan input, through
    buffers, inverters, lock-up latches and the chains of hardened blocks:
    (bit, flops, inverting, first flop, last flop)."""
    driver = {}
    for name, (cell, pins) in module.instances.items():
        cell_outputs = blocks[cell].output_bits() if cell in blocks else outputs.get(cell)
        if cell_outputs is None:
            fail(f"no model of {cell}")
        for pin, net in pins.items():
            if pin in cell_outputs:
                driver[net] = (name, pin)
    flops = {name for name, (cell, _) in module.instances.items() if cell.startswith("SDF")}
    chains = []
    seen = set()
    for bit in bits:
        net = f"scan_out[{bit}]"
        length = 0
        inversions = 0
        members = []
        for _ in range(100000):
            if net == f"scan_in[{bit}]":
                break
            if net in module.aliases:
                net = module.aliases[net]
                continue
            if re.fullmatch(r"scan_in\[\d+\]", net):
                fail(f"{module.name} chain {bit} starts at {net}")
            if net not in driver:
                fail(f"{module.name} chain {bit}: net {net} has no driver")
            name, pin = driver[net]
            cell, pins = module.instances[name]
            if cell in blocks:
                inner = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if not inner:
                    fail(f"{module.name} chain {bit} leaves {name} at {pin}")
                index = int(inner.group(1))
                _, inner_length, inner_inversions, first, last = trace_chains(blocks[cell], outputs, blocks, [index])[index]
                members += [f"{name}/{last}", f"{name}/{first}"]
                length += inner_length
                inversions += inner_inversions
                net = pins[f"scan_in[{index}]"]
            elif cell.startswith("SDF"):
                if name in seen:
                    fail(f"{module.name} chain {bit}: flop {name} is on two chains or in a loop")
                seen.add(name)
                members.append(name)
                length += 1
                inversions += 1 if pin == "QN" else 0
                net = pins["SI"]
            elif cell.startswith(("BUF", "HB")):
                net = pins["A"]
            elif cell.startswith("INV"):
                inversions += 1
                net = pins["A"]
            elif cell.startswith(("DLL", "DHL")):
                net = pins["D"]
            else:
                fail(f"{module.name} chain {bit}: {name} ({cell}) is neither flop, latch nor buffer")
        else:
            fail(f"{module.name} chain {bit} does not reach scan_in[{bit}]")
        if length == 0:
            fail(f"{module.name} chain {bit} holds no flop")
        chains.append((bit, length, inversions % 2, members[-1], members[0]))
    if len(bits) > 1:
        missing = flops - seen
        if missing:
            fail(f"{len(missing)} scan flops of {module.name} are on no chain, such as {sorted(missing)[0]}")
    return {chain[0]: chain for chain in chains}


def write_binding(path, top, ports, chains, clocks, high):
    width = ports["scan_in"][1] + 1
    lines = [
        f"localparam int WIDTH = {width};",
        f"localparam int CHAINS = {len(chains)};",
        "localparam int BITS [CHAINS] = '{" + ", ".join(str(c[0]) for c in chains) + "};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c[1]) for c in chains) + "};",
        "localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c[2]) for c in chains) + "};",
        "logic [WIDTH-1:0] scan_in_bus;",
        "wire [WIDTH-1:0] scan_out_bus;",
        f"{top} dut (",
    ]
    connections = []
    for name, (direction, high_bit, low_bit) in sorted(ports.items()):
        size = 1 if high_bit is None else high_bit - low_bit + 1
        if name == "scan_in":
            connections.append(f"  .{name}(scan_in_bus)")
        elif name == "scan_out":
            connections.append(f"  .{name}(scan_out_bus)")
        elif direction == "output":
            connections.append(f"  .{name}()")
        elif name in clocks:
            connections.append(f"  .{name}(shift_clock)")
        elif name in high:
            connections.append(f"  .{name}({size}'b{'1' * size})")
        else:
            connections.append(f"  .{name}({size}'d0)")
    missing = (set(clocks) | set(high)) - set(ports)
    if missing:
        fail(f"{top} has no port {sorted(missing)[0]}")
    lines.append(",\n".join(connections))
    lines.append(");")
    with open(path, "w") as file:
        file.write("// written by scripts/scan_shift.py\n" + "\n".join(lines) + "\n")


def break_chain(netlist, instances, out):
    """A copy of the netlist in which one chain skips a flop: the scan input
    of the flop after it reads the flop before it."""
    by_name = instances
    victim = None
    for name, (cell, pins) in by_name.items():
        if not cell.startswith("SDF"):
            continue
        source = pins["SI"]
        for other, (other_cell, other_pins) in by_name.items():
            if other_cell.startswith("SDF") and other_pins.get("QN") == source and other != name:
                victim = (name, other_pins["SI"])
                break
        if victim:
            break
    if not victim:
        fail("found no flop to skip for the broken copy")
    name, new_source = victim
    text = open(netlist).read()
    escaped = re.escape(name)
    pattern = re.compile(rf"(\s{escaped}\s*\(.*?\.SI\()(\\\S+\s|[^\s()]+)(\s*\))", re.S)
    text, count = pattern.subn(lambda m: m.group(1) + new_source + (" " if new_source.startswith("\\") else "") + m.group(3), text, count=1)
    if count != 1:
        fail(f"could not reconnect {name} in the broken copy")
    with open(out, "w") as file:
        file.write(text)
    return name


def simulate(args, models, netlist, seed):
    """The testbench in the simulator that --simulator names, which compiles
    and runs it in one command. A four-state simulator starts every flop and
    latch unknown, so an X that still leaves a chain after its length fails."""
    files = os.path.join(args.work, "files.f")
    sources = [models, *args.model, *args.block, netlist, args.bench]
    with open(files, "w") as file:
        file.write("\n".join([f"-I{os.path.abspath(args.work)}", *map(os.path.abspath, sources)]) + "\n")
    words = [word.format(top="scan_shift_tb", files=os.path.abspath(files), seed=seed)
             for word in shlex.split(args.simulator)]
    try:
        result = subprocess.run(words, cwd=args.work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    return verdict(result)


def verdict(result):
    """Whether the testbench passed. A run that ends without its verdict is
    an error, so that the broken copy cannot fail for the wrong reason."""
    print(result.stdout.strip())
    if result.returncode != 0 or not re.search(r"^SCAN SHIFT (PASS|FAIL)", result.stdout, re.M):
        fail(f"the simulation ended without a verdict, exit status {result.returncode}")
    return "SCAN SHIFT PASS" in result.stdout


def run(args):
    os.makedirs(args.work, exist_ok=True)
    models = os.path.join(args.work, "cells.v")
    libraries = " ".join(args.liberty)
    subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {libraries}; write_verilog -noattr {models}"],
                   check=True, env=dict(os.environ, TMPDIR="/tmp"))
    with open(models, "a") as file:
        file.write(open(args.clock_gate_model).read())
    outputs = read_outputs(models)
    for extra in args.model:
        outputs.update(read_outputs(extra))

    netlist = args.netlist
    top = Module(netlist, args.top)
    blocks = {}
    for path in args.block:
        name = MODULE.search(open(path).read()).group(1)
        blocks[name] = Module(path, name)
    for block in blocks.values():
        width = block.ports["scan_in"][1] + 1
        for bit, length, inversions, first, last in trace_chains(block, outputs, blocks, range(width)).values():
            print(f"{block.name} chain {bit}: {length} flops")
    bits = [int(bit) for bit in args.chains.split()]
    chains = list(trace_chains(top, outputs, blocks, bits).values())
    if args.broken:
        broken = os.path.join(args.work, "broken.v")
        skipped = break_chain(netlist, top.instances, broken)
        print(f"broken copy: {skipped} reads past its neighbour")
        netlist = broken
    for bit, length, inversions, first, last in chains:
        print(f"chain {bit}: {length} flops, {'inverting' if inversions else 'not inverting'}, {first} to {last}")

    binding = os.path.join(args.work, "scan_shift_dut.svh")
    write_binding(binding, args.top, top.ports, chains, args.clock, args.high)
    seed = random.randint(1, 1 << 30)
    print(f"seed {seed}")
    if args.simulator:
        return simulate(args, models, netlist, seed)

    build = os.path.join(args.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "-Mdir", build,
               f"-I{args.work}", models, *args.model, *args.block, netlist, args.bench]
    compiled = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if compiled.returncode != 0:
        print(compiled.stdout[-3000:])
        fail("the testbench did not compile")
    result = subprocess.run([os.path.join(build, "Vscan_shift_tb"), "+verilator+rand+reset+2",
                             f"+verilator+seed+{seed}"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return verdict(result)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan port bits of the chains, such as '0 1 2 3'")
    parser.add_argument("--clock", nargs="+", required=True, help="ports that carry the shift clock")
    parser.add_argument("--high", nargs="*", default=[], help="ports held at 1, besides scan_en")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[], help="verilog models of macros")
    parser.add_argument("--block", nargs="*", default=[], help="netlists of hardened blocks")
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--broken", action="store_true", help="run on a copy with one chain broken; must fail")
    parser.add_argument("--simulator", default="",
                        help="command that compiles and runs the testbench, with {top}, {files} (a file list) and "
                        "{seed} filled in; Verilator when empty")
    args = parser.parse_args()
    args.high = ["scan_en"] + args.high
    passed = run(args)
    if args.broken:
        if passed:
            fail("the broken copy passed")
        print("the broken copy failed, as it must")
        return
    if not passed:
        fail("FAIL")


if __name__ == "__main__":
    main()
