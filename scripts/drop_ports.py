#!/usr/bin/env python3
"""Turns output ports of a flat Verilog module into plain wires, in place.

The equivalence check compares outputs that both designs have. Scan outputs,
which the layout wires to the chains and the RTL ties low, are taken off
both sides with this.
"""

import argparse
import re
import sys


def drop(path, ports):
    text = open(path).read()
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"drop_ports: no module header in {path}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(names) - len(kept) != len(ports):
        missing = set(ports) - set(names)
        sys.exit(f"drop_ports: {path} has no port {sorted(missing)[0]}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        declared = re.search(rf"^\s*wire\s+(?:\[\d+:\d+\]\s+)?{re.escape(port)}\s*;", text, re.M)
        output = rf"^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s+)?{re.escape(port)}\s*;)\n"
        text, count = re.subn(output, "" if declared else r"\1wire\2\n", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no declaration of output {port} in {path}")
    open(path, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ports", required=True, help="output ports, such as 'scan_out'")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    for path in args.files:
        drop(path, args.ports.split())


if __name__ == "__main__":
    main()
