#!/usr/bin/env python3
"""The swap strobe's least setup and hold into each lane, from flat timing of
two layouts of the top, at the slow and fast corners.

Each flat folder holds timing_func_slow.txt and timing_func_fast.txt. A
missing section, lane or figure fails the report.
"""

import argparse
import os
import re
import sys
import tempfile

LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
CORNERS = ("slow", "fast")
HEADER = "swap strobe to the active coefficient registers:"
FIGURE = re.compile(r"^\s+(u_lane\d)\s+(setup|hold)\s+(-?\d+(?:\.\d+)?) ps\s+(\d+) endpoints")


class Unreadable(Exception):
    pass


def read_section(path):
    """{(lane, check): slack} of the swap strobe section of one flat report."""
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    lines = open(path).read().splitlines()
    if HEADER not in lines:
        raise Unreadable(f"{path} has no swap strobe section")
    figures = {}
    for line in lines[lines.index(HEADER) + 1:]:
        if not line.startswith("  "):
            break
        match = FIGURE.match(line)
        if match:
            lane, check, slack, endpoints = match.groups()
            if int(endpoints) == 0:
                raise Unreadable(f"{path}: {lane} {check} has no endpoint")
            figures[(lane, check)] = float(slack)
        elif not re.match(r"^\s+u_lane\d: \d+ active coefficient registers$", line):
            raise Unreadable(f"{path}: unread line '{line.strip()}'")
    for lane in LANES:
        for check in ("setup", "hold"):
            if (lane, check) not in figures:
                raise Unreadable(f"{path}: no {check} figure for {lane}")
    return figures


def report(before, after):
    rows = []
    for corner in CORNERS:
        old = read_section(os.path.join(before, f"timing_func_{corner}.txt"))
        new = read_section(os.path.join(after, f"timing_func_{corner}.txt"))
        for lane in LANES:
            for check in ("setup", "hold"):
                rows.append((corner, lane, check, old[(lane, check)], new[(lane, check)]))
    lines = ["swap strobe into each lane, least slack (ps), flat timing in func",
             f"{'corner':8}{'lane':9}{'check':7}{'before':>9}{'after':>9}{'change':>9}"]
    for corner, lane, check, old, new in rows:
        lines.append(f"{corner:8}{lane:9}{check:7}{old:9.1f}{new:9.1f}{new - old:9.1f}")
    worst = min(new for *_, new in rows)
    lines.append(f"least slack after: {worst:.1f} ps")
    return "\n".join(lines), worst


def self_test(before):
    """A report without its swap strobe section must fail."""
    with tempfile.TemporaryDirectory() as broken:
        for corner in CORNERS:
            text = open(os.path.join(before, f"timing_func_{corner}.txt")).read()
            if corner == "fast":
                text = text.replace(HEADER, "swap strobe section left out")
            with open(os.path.join(broken, f"timing_func_{corner}.txt"), "w") as copy:
                copy.write(text)
        try:
            report(before, broken)
        except Unreadable as error:
            print(f"swap paths: a report without the section fails as it must ({error})")
            return
    sys.exit("swap paths: a report without the section was read")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="flat timing folder of the earlier layout")
    parser.add_argument("--after", required=True, help="flat timing folder of the later layout")
    parser.add_argument("--output", required=True)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        if args.self_test:
            self_test(args.before)
        text, worst = report(args.before, args.after)
    except Unreadable as error:
        sys.exit(f"swap paths: {error}")
    with open(args.output, "w") as output:
        output.write(text + "\n")
    print(text)
    if worst < 0:
        sys.exit("swap paths: a path misses")


if __name__ == "__main__":
    main()
