#!/usr/bin/env python3
"""Copy of a netlist in which each spare flop of the ECO's map takes the
name of its RTL register, or with --reference, copy of the synthesized
netlist of the patched RTL in which each such register takes the name of
its spare flop, whose free copy and tie cell go."""

import argparse
import re
import sys


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def instance(name):
    """the statement of an instance, from its cell to its semicolon"""
    return re.compile(r"^\s*\w+\s+" + re.escape(escaped(name)) + r"\s*\(.*?\);\n", re.M | re.S)


def rename(text, old, new, path):
    pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(escaped(old)) + r"(\s*\()", re.M)
    if instance(new).search(text):
        sys.exit(f"FAIL spare_names: {new} is already in {path}")
    text, count = pattern.subn(lambda match: match.group(1) + escaped(new) + match.group(2), text)
    if count != 1:
        sys.exit(f"FAIL spare_names: {old} is instantiated {count} times in {path}")
    return text


def remove(text, name, path):
    text, count = instance(name).subn("", text)
    if count != 1:
        sys.exit(f"FAIL spare_names: {name} is instantiated {count} times in {path}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map", help="lines of spare flop and RTL register")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--reference", action="store_true",
                        help="the netlist is the reference, in which the registers take the spares' names")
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
        if args.reference:
            text = remove(text, spare, args.netlist)
            text = remove(text, f"{spare}_tiel", args.netlist)
            text = rename(text, register, spare, args.netlist)
        else:
            text = rename(text, spare, register, args.netlist)
    open(args.out, "w").write(text)
    print(f"spare_names: {len(names)} spare flops and their registers paired by name")


if __name__ == "__main__":
    main()
