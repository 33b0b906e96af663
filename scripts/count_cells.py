#!/usr/bin/env python3
"""Counts the cells of a flat netlist or DEF by unit, with area and threshold share.

A unit is the instance path up to its first u_ name, so that cells inside
g_channel[0].u_capture count for that capture unit, and a hardened lane
(u_lane0) counts as a unit of one cell. Tap cells count apart, and cells
outside any unit count as the level's own glue logic.
"""

import argparse
import re
import sys
from collections import defaultdict

THRESHOLDS = (("_ASAP7_75t_SL", "slvt"), ("_ASAP7_75t_SRAM", "sram"),
              ("_ASAP7_75t_L", "lvt"), ("_ASAP7_75t_R", "rvt"))


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def verilog_instances(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\b.*?\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "logic"}
    for master, name in pattern.findall(modules[0]):
        if master not in keywords:
            yield name.lstrip("\\"), master


def def_instances(path):
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                yield match.group(1).replace("\\", ""), match.group(2)


def unit_of(name, master):
    if master.startswith("TAPCELL"):
        return "(taps)"
    parts = re.split(r"\.(?![^\[]*\])", name)
    for index, part in enumerate(parts):
        if part.startswith("u_") and (index < len(parts) - 1 or index == 0):
            return ".".join(parts[:index + 1])
    return "(glue)"


def threshold_of(master):
    for suffix, name in THRESHOLDS:
        if master.endswith(suffix):
            return name
    return "macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give the cell sizes")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share of standard cells, in percent")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("COPIES", "NETLIST"),
                        help="a hardened block's netlist and its number of copies, counted into the whole design")
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    reader = def_instances if args.design.endswith(".def") else verilog_instances
    units = defaultdict(lambda: [0, 0.0])
    thresholds = defaultdict(int)
    flops = 0
    missing = set()
    count = 0
    for name, master in reader(args.design):
        count += 1
        if master not in sizes:
            missing.add(master)
            continue
        unit = units[unit_of(name, master)]
        unit[0] += 1
        unit[1] += sizes[master]
        thresholds[threshold_of(master)] += 1
        if re.match(r"(DFF|SDF)", master):
            flops += 1
    if count == 0:
        sys.exit(f"{args.design}: no instances found")
    if missing:
        sys.exit(f"{args.design}: no size for {', '.join(sorted(missing))}")

    cells = sum(unit[0] for unit in units.values())
    area = sum(unit[1] for unit in units.values())
    print(f"{'unit':<28} {'cells':>8} {'area um2':>10}")
    for name in sorted(units):
        print(f"{name:<28} {units[name][0]:>8} {units[name][1]:>10.1f}")
    print(f"{'total':<28} {cells:>8} {area:>10.1f}")
    standard = cells - thresholds["macro"]
    shares = ", ".join(f"{name} {100.0 * thresholds[name] / standard:.1f}%"
                       for name in ("rvt", "lvt", "slvt") if standard)
    print(f"flops {flops}; standard cells {standard}: {shares}")
    failed = False
    if args.max_slvt is not None:
        if standard == 0:
            sys.exit(f"{args.design}: no standard cells to count")
        share = 100.0 * thresholds["slvt"] / standard
        verdict = "PASS" if share <= args.max_slvt else "FAIL"
        print(f"slvt share {share:.1f}% (at most {args.max_slvt:g}%): {verdict}")
        failed = verdict == "FAIL"

    # the whole design: this level's cells and every copy of each block's
    for copies, block in args.block:
        copies = int(copies)
        found = 0
        for name, master in verilog_instances(block):
            found += 1
            if master not in sizes:
                sys.exit(f"{block}: no size for {master}")
            kind = threshold_of(master)
            if kind != "macro":
                thresholds[kind] += copies
                standard += copies
        if found == 0:
            sys.exit(f"{block}: no instances found")
    if args.block:
        share = 100.0 * thresholds["slvt"] / standard
        print(f"whole design: standard cells {standard}, slvt share {share:.1f}%", end="")
        if args.max_slvt is not None:
            verdict = "PASS" if share <= args.max_slvt else "FAIL"
            print(f" (at most {args.max_slvt:g}%): {verdict}", end="")
            failed = failed or verdict == "FAIL"
        print()
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
