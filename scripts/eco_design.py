#!/usr/bin/env python3
"""Writes a design description whose sources and bench lie in the ECO's patched copy."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the patched copy's design description")
    parser.add_argument("output")
    parser.add_argument("--prefix", required=True, help="folder of the patched copy, from the project's root")
    args = parser.parse_args()

    with open(args.source) as source:
        design = json.load(source)

    def moved(path):
        full = os.path.join(args.prefix, path)
        if not os.path.exists(full):
            raise SystemExit(f"{args.source}: {full} does not exist")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"].get("inc", [])]
    design["model"] = moved(design["model"])
    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
