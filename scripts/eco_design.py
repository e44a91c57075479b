#!/usr/bin/env python3
"""Design description of the second revision, from the base revision's."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="folder of the patched RTL")
    parser.add_argument("base")
    parser.add_argument("out")
    args = parser.parse_args()

    try:
        with open(args.base) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"eco_design: {args.base}: {error}", file=sys.stderr)
        return 2

    def patched(path):
        return args.rtl + path[len("rtl"):] if path.startswith("rtl/") else path

    design["files"] = [patched(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]

    # Every run expects the second revision, and the last one goes on with
    # the out-of-range run, which keeps the count of runs.
    runs = [f"{run} +eco" for run in bench["plusargs"]]
    if not runs or any("out_of_range" in run for run in runs):
        print("eco_design: the base runs must not hold out_of_range", file=sys.stderr)
        return 2
    runs[-1] += " +then=out_of_range"
    bench["plusargs"] = runs

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
