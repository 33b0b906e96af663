#!/usr/bin/env python3
"""Compares the core clock figures of the flat clock report and the trunk report.

Both give the latest mean arrival at a core_clk sink and the skew across
both levels, on the mean of the early and late arrival. The check fails
when either pair differs by more than the tolerance, or when a figure is
missing from either report.
"""

import argparse
import re
import sys

FLAT = re.compile(r"^core_clk, both levels\s+\d+ sinks\s+mean\s+([-\d.]+) to\s+([-\d.]+) ps\s+skew\s+([-\d.]+) ps")
TRUNK_LATEST = re.compile(r"^core_clk insertion, latest register\s+([-\d.]+) ps")
TRUNK_SKEW = re.compile(r"^core_clk skew, both levels\s+([-\d.]+) ps")


def find(path, pattern):
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match:
                return match
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="clock_<corner>.txt of a flat session")
    parser.add_argument("--trunk", required=True, help="trunk_<corner>.txt of the trunk report")
    parser.add_argument("--tolerance", required=True, type=float, help="ps")
    arguments = parser.parse_args()

    try:
        flat = find(arguments.flat, FLAT)
        latest = find(arguments.trunk, TRUNK_LATEST)
        skew = find(arguments.trunk, TRUNK_SKEW)
    except OSError as error:
        print(f"clock agreement: {error}")
        return 1
    if not flat or not latest or not skew:
        print(f"clock agreement: a core_clk figure is missing from {arguments.flat} or {arguments.trunk}")
        return 1

    pairs = (("latest mean arrival", float(flat.group(2)), float(latest.group(1))),
             ("skew, both levels", float(flat.group(3)), float(skew.group(1))))
    status = 0
    for label, flat_value, trunk_value in pairs:
        difference = flat_value - trunk_value
        verdict = "agree" if abs(difference) <= arguments.tolerance else "DIFFER"
        if verdict != "agree":
            status = 1
        print(f"clock agreement, core_clk {label}: flat {flat_value:.1f} ps, trunk {trunk_value:.1f} ps, "
              f"difference {difference:+.1f} ps against {arguments.tolerance:g} ps: {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
