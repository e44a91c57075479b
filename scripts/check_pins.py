#!/usr/bin/env python3
"""Compare a partition's pins with its committed pin table.

Each layout (DEF) and abstract (LEF) must hold every signal pin of the
table, and no other, on the table's edge and layer with its centre at the
table's offset. A top layout is read for the partition's instances, which
must stand unturned, so that the table's edges stay its edges at the top.
Exit 0 when all agree, 1 on a difference, 2 when an input can't be read.
"""
import argparse
import csv
import re
import sys

TOLERANCE_UM = 0.0005


class Unreadable(Exception):
    pass


def read_table(path):
    try:
        with open(path) as file:
            lines = [line for line in file if line.strip() and not line.startswith("#")]
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    rows = list(csv.DictReader(lines))
    if not rows or set(rows[0]) != {"pin", "edge", "layer", "track", "offset_um"}:
        raise Unreadable(f"{path}: no pin table (pin, edge, layer, track, offset_um)")
    table = {}
    for row in rows:
        try:
            table[row["pin"]] = (row["edge"], row["layer"], float(row["offset_um"]))
        except (TypeError, ValueError):
            raise Unreadable(f"{path}: row of {row['pin']} does not parse")
    return table


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y0 <= 0:
        return "bottom", (x0 + x1) / 2
    if y1 >= height:
        return "top", (x0 + x1) / 2
    if x0 <= 0:
        return "left", (y0 + y1) / 2
    if x1 >= width:
        return "right", (y0 + y1) / 2
    return "inside", 0.0


def turn(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "E": (-y, x), "W": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nPINS (\d+) ;(.*?)\nEND PINS", text, re.S)
    if not (units and die and section):
        raise Unreadable(f"{path}: no units, die area or pin section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pins = {}
    entries = [entry for entry in section.group(2).split("\n    - ") if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise Unreadable(f"{path}: {len(entries)} pins read, the section says {section.group(1)}")
    for entry in entries:
        name = entry.split()[0]
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not (shape and place):
            raise Unreadable(f"{path}: pin {name} has no shape or place")
        layer = shape.group(1)
        corners = [turn(int(shape.group(i)), int(shape.group(i + 1)), place.group(3)) for i in (2, 4)]
        px, py = int(place.group(1)), int(place.group(2))
        box = (min(c[0] for c in corners) + px - x0, min(c[1] for c in corners) + py - y0,
               max(c[0] for c in corners) + px - x0, max(c[1] for c in corners) + py - y0)
        edge, offset = edge_of(box, x1 - x0, y1 - y0)
        pins[name] = (edge, layer, offset / scale)
    return pins


def read_lef(path, macro):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    body = re.search(rf"\nMACRO {re.escape(macro)}\n(.*?)\nEND {re.escape(macro)}\b", text, re.S)
    if not body:
        raise Unreadable(f"{path}: no macro {macro}")
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body.group(1))
    if not size:
        raise Unreadable(f"{path}: {macro} has no size")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"\n\s*PIN (\S+)\n(.*?)\n\s*END \1(?=\s)", body.group(1), re.S):
        name, pin = match.groups()
        use = re.search(r"USE (\w+)", pin)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin)
        if len(shapes) != 1:
            raise Unreadable(f"{path}: pin {name} has {len(shapes)} shapes, one expected")
        layer, *box = shapes[0]
        edge, offset = edge_of(tuple(float(value) for value in box), width, height)
        pins[name] = (edge, layer, offset)
    return pins


def compare(table, pins, source):
    faults = []
    for name in sorted(set(table) - set(pins)):
        faults.append(f"{source}: pin {name} of the table is missing")
    for name in sorted(set(pins) - set(table)):
        faults.append(f"{source}: pin {name} is not in the table")
    for name in sorted(set(table) & set(pins)):
        edge, layer, offset = pins[name]
        want_edge, want_layer, want_offset = table[name]
        if (edge, layer) != (want_edge, want_layer) or abs(offset - want_offset) > TOLERANCE_UM:
            faults.append(f"{source}: pin {name} on the {edge} edge, {layer}, at {offset:.3f} um; "
                          f"the table has {want_edge}, {want_layer}, {want_offset:.3f} um")
    return faults


def unturned_instances(path, master):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    found = re.findall(rf"\n\s*- (\S+) {re.escape(master)} .*?\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) (\w+)", text)
    if not found:
        raise Unreadable(f"{path}: no instance of {master}")
    faults = [f"{path}: {name} stands {orient}, the table holds for N only" for name, orient in found if orient != "N"]
    return faults, len(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True)
    parser.add_argument("--macro", required=True, help="the partition's module")
    parser.add_argument("--def", dest="defs", action="append", default=[], help="a layout of the partition")
    parser.add_argument("--lef", action="append", default=[], help="an abstract of the partition")
    parser.add_argument("--top-def", action="append", default=[], help="a top layout that places it")
    args = parser.parse_args()
    if not (args.defs or args.lef or args.top_def):
        print("check_pins: nothing to compare")
        return 2
    try:
        table = read_table(args.table)
        faults = []
        for path in args.defs:
            faults += compare(table, read_def(path), path)
            print(f"{path}: {len(table)} pins read")
        for path in args.lef:
            faults += compare(table, read_lef(path, args.macro), path)
            print(f"{path}: {len(table)} pins read")
        for path in args.top_def:
            turned, count = unturned_instances(path, args.macro)
            faults += turned
            print(f"{path}: {count} instances of {args.macro}")
    except Unreadable as error:
        print(f"check_pins: cannot run: {error}")
        return 2
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if faults:
        print(f"check_pins: FAIL, {len(faults)} differences from {args.table}")
        return 1
    print(f"check_pins: pass, every pin of {args.macro} as in {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
