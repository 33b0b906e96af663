#!/usr/bin/env python3
"""Routing layers of every net that an ECO routed again, from the routed DEF.

The nets come from the ECO's record (lines '  net NAME'). Signal wires must
lie on the flow's signal layers, so a wire segment on M1 (vias down to a pin
aside) or above the top layer fails. Clock nets are listed with their layers
in the start DEF as well, since the flow routes its own leaves the same way.
"""

import argparse
import collections
import os
import re
import sys
import tempfile

SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d+) \( [-\d*]+ [-\d*]+ (?:[-\d*]+ )?\) (\(|VIA\w*|RECT)")
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")


class Unreadable(Exception):
    pass


def read_nets(path, names):
    """{net: (use, Counter of wire segments by layer, Counter of vias and patches)}."""
    wanted = set(names)
    nets = {}
    name = None
    text = []
    in_nets = False
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        fields = line.split()
        if fields and fields[0] == "-":
            name = fields[1].replace("\\", "")
            text = []
        if name in wanted:
            text.append(line)
            if line.rstrip().endswith(";"):
                body = " ".join(text)
                use = re.search(r"\+ USE (\w+)", body)
                wires = collections.Counter()
                others = collections.Counter()
                for layer, kind in SEGMENT.findall(body):
                    (wires if kind == "(" else others)[layer] += 1
                nets[name] = (use.group(1) if use else "SIGNAL", wires, others)
    missing = wanted - set(nets)
    if missing:
        raise Unreadable(f"{path}: {len(missing)} nets not found, {sorted(missing)[:3]}")
    return nets


def read_record(path):
    names = re.findall(r"^  net (\S+)$", open(path).read(), re.M)
    if not names:
        raise Unreadable(f"{path} lists no net")
    return names


def check(final, start, names):
    nets = read_nets(final, names)
    new = [name for name in names if name.startswith("eco1_")]
    before = read_nets(start, [name for name in names if name not in new])
    lines = [f"{'net':34}{'use':8}  wire segments by layer (start: before the ECO)"]
    faults = []
    totals = collections.Counter()
    for name in names:
        use, wires, others = nets[name]
        if not wires and not others:
            faults.append(f"{name} has no wires")
        totals.update(wires)
        layers = " ".join(f"{layer}:{count}" for layer, count in sorted(wires.items()))
        line = f"{name:34}{use:8}  {layers}"
        if name in before and use == "CLOCK":
            old = " ".join(f"{layer}:{count}" for layer, count in sorted(before[name][1].items()))
            line += f"   (start: {old})"
        lines.append(line)
        for layer in wires:
            if layer not in SIGNAL_LAYERS:
                faults.append(f"{name} has wire on {layer}")
    summary = " ".join(f"{layer}:{count}" for layer, count in sorted(totals.items()))
    lines.append(f"{len(names)} nets, {len(new)} of them new; wire segments {summary}")
    return lines, faults


def self_test(final, start, names):
    """A copy with one ECO wire moved onto M1 must fail."""
    text = open(final).read()
    target = next(name for name in names if name.startswith("eco1_"))
    start_at = text.index(f"- {target} ")
    match = re.compile(r"(?:ROUTED|NEW) M2 (\( [-\d*]+ [-\d*]+ \) \()").search(text, start_at)
    if not match:
        raise Unreadable(f"no M2 wire on {target} to move")
    broken = text[:match.start()] + match.group(0).replace(" M2 ", " M1 ") + text[match.end():]
    with tempfile.NamedTemporaryFile("w", suffix=".def") as copy:
        copy.write(broken)
        copy.flush()
        _, faults = check(copy.name, start, names)
    if not faults:
        sys.exit("eco wires: a wire moved onto M1 passed")
    print(f"eco wires: a wire moved onto M1 fails as it must ({faults[0]})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="routed DEF after the ECO")
    parser.add_argument("--start", required=True, help="routed DEF before it")
    parser.add_argument("--record", required=True, help="the ECO's record, which lists the nets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        names = read_record(args.record)
        if args.self_test:
            self_test(args.final, args.start, names)
        lines, faults = check(args.final, args.start, names)
    except Unreadable as error:
        sys.exit(f"eco wires: {error}")
    with open(args.output, "w") as output:
        output.write(f"written by scripts/eco_wires.py (make eco1-wires) from {os.path.relpath(args.final)}\n")
        output.write("\n".join(lines) + "\n")
    print(lines[-1])
    for fault in faults:
        print(f"eco wires: {fault}")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
