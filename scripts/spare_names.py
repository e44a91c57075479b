#!/usr/bin/env python3
"""Copy of a netlist in which each spare flop of the ECO's map takes the
name of its RTL register."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="lines of spare flop and RTL register")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    try:
        names = {}
        for number, line in enumerate(open(args.map), 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                sys.exit(f"FAIL spare_names: {args.map}:{number}: unparsed line: {line.strip()}")
            names[fields[0]] = fields[1]
        text = open(args.netlist).read()
    except OSError as error:
        sys.exit(f"FAIL spare_names: {error.filename}: {error.strerror}")

    for spare, register in names.items():
        if re.search(r"^\s*\w+\s+\\" + re.escape(register) + r"\s", text, re.M):
            sys.exit(f"FAIL spare_names: {register} is already in {args.netlist}")
        pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(spare) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
        if count != 1:
            sys.exit(f"FAIL spare_names: {spare} is instantiated {count} times in {args.netlist}")
    open(args.out, "w").write(text)
    print(f"spare_names: {len(names)} spare flops named as their registers")


if __name__ == "__main__":
    main()
