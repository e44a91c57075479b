#!/usr/bin/env python3
"""Leakage of the cells that a stage swapped to another threshold, before
and after the swap, from the Liberty of one corner. A cell's leakage is the
mean of its state-dependent values, every input state taken as equally
likely."""

import argparse
import gzip
import re
import sys


def read_leakage(paths):
    """{cell: mean leakage in the library's unit}"""
    leakage = {}
    cell = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    value = re.compile(r"^\s*value\s*:\s*\"?([-\d.eE+]+)\"?\s*;")
    pin = re.compile(r"^\s*related_pg_pin\s*:\s*\"?(\w+)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            lines = opener(path, "rt").read().split("\n")
        except OSError as error:
            sys.exit(f"FAIL threshold_leakage: cannot read {path}: {error.strerror}")
        units = set(re.findall(r'leakage_power_unit\s*:\s*"?(\w+)"?', "\n".join(lines)))
        if units != {"1pW"}:
            sys.exit(f"FAIL threshold_leakage: {path} gives leakage in {sorted(units) or 'no unit'}, not 1pW")
        name = None
        inside = False
        pending = None
        values = {}
        for line in lines:
            match = cell.match(line)
            if match:
                name = match.group(1)
                values[name] = []
                continue
            if "leakage_power" in line and "(" in line:
                inside = True
                pending = None
                continue
            if not inside:
                continue
            match = value.match(line)
            if match:
                pending = float(match.group(1))
            match = pin.match(line)
            if match and pending is not None:
                if match.group(1).startswith("VDD"):
                    values[name].append(pending)
                inside = False
        for name, found in values.items():
            if found:
                leakage[name] = sum(found) / len(found)
    if not leakage:
        sys.exit("FAIL threshold_leakage: no leakage values in the libraries")
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("swaps", help="lines of instance, old cell and new cell")
    parser.add_argument("libs", nargs="+", help="the corner's Liberty files")
    args = parser.parse_args()
    leakage = read_leakage(args.libs)
    before = after = 0.0
    count = 0
    try:
        lines = open(args.swaps).read().split("\n")
    except OSError as error:
        sys.exit(f"FAIL threshold_leakage: cannot read {args.swaps}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3:
            sys.exit(f"FAIL threshold_leakage: {args.swaps}:{number}: unparsed line: {line}")
        for cell in fields[1:]:
            if cell not in leakage:
                sys.exit(f"FAIL threshold_leakage: no leakage for {cell}")
        before += leakage[fields[1]]
        after += leakage[fields[2]]
        count += 1
    print(f"{count} cells swapped: leakage {before / 1e3:.2f} nW before, {after / 1e3:.2f} nW after, "
          f"{(after - before) / 1e3:+.2f} nW")


if __name__ == "__main__":
    main()
