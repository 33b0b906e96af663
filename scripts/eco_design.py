#!/usr/bin/env python3
"""Design file of an ECO's patched copy, with its inputs under the copy.

Sign-off runs from the project's root, so the RTL, bench, test data and
model paths of the copy's design file are prefixed with the copy's folder.
The bench is pointed at the copy's test vectors. The specification, the
flow and the constraints stay the project's own.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file of the patched copy")
    parser.add_argument("--copy", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    copy = args.copy.rstrip("/")

    def moved(path):
        if not os.path.exists(os.path.join(copy, path)):
            sys.exit(f"eco design: {path} is not in {copy}")
        return f"{copy}/{path}"

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    design["model"] = moved(design["model"])

    # the bench reads its vectors from the folder that +cases names
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{run} +cases={cases}/" for run in bench["plusargs"]]

    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
