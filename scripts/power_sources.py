#!/usr/bin/env python3
"""Keep the bumps in a sign-off configuration equal to the floorplan's.

The floorplan writes the bumps as a [power] table. The configuration ends
with that table, behind a marker line. --write puts the floorplan's table
there; without it the two are compared and a difference fails.
"""
import argparse
import sys

MARKER = "# Bumps, as points on the M9 straps under each pad, a bump a line"
GENERATED = "# (written by make top-power-sources from the floorplan, do not edit)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fragment", help="power_sources.toml from the floorplan")
    parser.add_argument("config", help="the level's sign-off configuration")
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    with open(args.fragment) as handle:
        fragment = handle.read()
    if not fragment.startswith("[power]\n") or "sources.VDD" not in fragment or "sources.VSS" not in fragment:
        print(f"power_sources: {args.fragment} holds no VDD and VSS sources")
        return 2
    with open(args.config) as handle:
        config = handle.read()
    if config.count(MARKER + "\n") != 1:
        print(f"power_sources: {args.config} has no single marker line for the bumps")
        return 2
    head = config[:config.index(MARKER + "\n")]
    wanted = head + MARKER + "\n" + GENERATED + "\n" + fragment

    if args.write:
        with open(args.config, "w") as handle:
            handle.write(wanted)
        print(f"power_sources: {args.config} takes the floorplan's bumps")
        return 0
    if config != wanted:
        print(f"power_sources: FAIL, the bumps in {args.config} differ from the floorplan's ({args.fragment})")
        return 1
    print(f"power_sources: pass, {args.config} has the floorplan's bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
