#!/usr/bin/env python3
"""Lane clock pin windows of a rebuilt lane.

The top brings each lane clock pin to a window so that the lane's registers
are clocked with the top's. A lane whose own trees are faster or slower at a
pin needs that pin's clock later or sooner by the same amount. Each nominal
arrival is moved by the change in the lane's mean latency behind the pin, at
the same corner, in both modes; the tolerances stay.
"""

import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")
ENTRY = re.compile(r"^(\s*)(\w+)(\s+)\{(-?\d+(?:\.\d+)?) (\d+(?:\.\d+)?)\}\s*$")
BLOCK = re.compile(r"^\s*(\w+)\s*\{\s*$")


def latencies(path):
    """Mean latency behind each clock pin of a lane's timing view."""
    found = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 5 or not words[0].startswith("tsc_lane/"):
            sys.exit(f"lane windows: {path}:{number}: unread line: {line.rstrip()}")
        found[words[0].split("/", 1)[1]] = float(words[1])
    if not found:
        sys.exit(f"lane windows: {path} lists no pin")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", required=True, help="the released lane's window file")
    parser.add_argument("--released", required=True, help="folder of the released lane's pin latencies")
    parser.add_argument("--rebuilt", required=True, help="folder of the rebuilt lane's pin latencies")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    change = {}
    for corner in CORNERS:
        released = latencies(f"{args.released}/clock_pins_{corner}.txt")
        rebuilt = latencies(f"{args.rebuilt}/clock_pins_{corner}.txt")
        if set(released) != set(rebuilt):
            sys.exit(f"lane windows: the lanes' pins differ at the {corner} corner")
        change[corner] = {pin: released[pin] - rebuilt[pin] for pin in released}

    lines = []
    stack = []
    moved = 0
    for line in open(args.windows):
        block = BLOCK.match(line)
        entry = ENTRY.match(line)
        if block:
            stack.append(block.group(1))
        elif line.strip() == "}" and stack:
            stack.pop()
        elif entry and len(stack) == 2 and stack[0] in ("func", "shift") and stack[1] in CORNERS:
            indent, pin, space, nominal, tolerance = entry.groups()
            if pin not in change[stack[1]]:
                sys.exit(f"lane windows: no latency for {pin} at the {stack[1]} corner")
            nominal = round(float(nominal) + change[stack[1]][pin])
            line = f"{indent}{pin}{space}{{{nominal} {tolerance}}}\n"
            moved += 1
        lines.append(line)
    expected = 2 * len(CORNERS) * len(change["slow"])
    if moved != expected:
        sys.exit(f"lane windows: moved {moved} windows of {args.windows}, expected {expected}")

    with open(args.output, "w") as output:
        output.write("# written by scripts/lane_windows.py: the windows of "
                     f"{args.windows} moved by the rebuilt lane's latencies\n")
        output.writelines(lines)


if __name__ == "__main__":
    main()
