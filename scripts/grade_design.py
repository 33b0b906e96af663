#!/usr/bin/env python3
"""Design file of a speed grade, from the design file of its function.

Every clock at the functional period takes the grade's period, and the
bench's workload run is told the period, so that the activity for power is
taken at the grade's clock. The other runs keep their own timing.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the function")
    parser.add_argument("--period", required=True, type=float, help="the grade's period (ns)")
    parser.add_argument("--functional-period", type=float, default=1.0, help="period of the clocks that change (ns)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))

    changed = 0
    for clock in design["clocks"]:
        if clock["period_ns"] == args.functional_period:
            clock["period_ns"] = args.period
            clock["target_ns"] = args.period
            changed += 1
    if changed == 0:
        sys.exit(f"grade design: no clock of {args.design} runs at {args.functional_period} ns")

    runs = design["bench"]["plusargs"]
    workload = [index for index, run in enumerate(runs) if run.split()[0] == "+test=workload"]
    if len(workload) != 1:
        sys.exit(f"grade design: {args.design} has {len(workload)} workload runs, not one")
    runs[workload[0]] += f" +period_ns={args.period:g}"

    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
