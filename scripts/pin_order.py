#!/usr/bin/env python3
"""Pin order of a block: edge, layer and position of each signal pin in its DEF."""
import argparse
import csv
import io
import os
import sys

EDGES = ("north", "east", "south", "west")

# DEF orientations as maps of a pin shape's offset (x, y)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    words = []
    for line in text.splitlines():
        for word in line.split():
            if word.startswith("#"):
                break
            words.append(word)
    return words


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise Unreadable(f"a point was expected at '{' '.join(words[at:at + 4])}'")
    try:
        return (int(words[at + 1]), int(words[at + 2])), at + 4
    except ValueError:
        raise Unreadable(f"a point was expected at '{' '.join(words[at:at + 4])}'")


def read_pin(words):
    name = words[1]
    pin = {"name": name, "direction": "", "use": "SIGNAL", "special": False, "ports": []}
    port = None
    at = 2
    while at < len(words):
        word = words[at]
        at += 1
        if word != "+":
            continue
        key = words[at]
        at += 1
        if key == "NET":
            at += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key == "DIRECTION":
            pin["direction"] = words[at].lower()
            at += 1
        elif key == "USE":
            pin["use"] = words[at]
            at += 1
        elif key == "PORT":
            port = {"shapes": [], "origin": None}
            pin["ports"].append(port)
        elif key in ("LAYER", "POLYGON"):
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            corners = []
            while at < len(words) and words[at] == "(":
                corner, at = point(words, at)
                corners.append(corner)
            if len(corners) < 2:
                raise Unreadable(f"pin {name}: {key} {layer} has no shape")
            port["shapes"].append((layer, corners))
        elif key in ("FIXED", "PLACED", "COVER"):
            if port is None:
                port = {"shapes": [], "origin": None}
                pin["ports"].append(port)
            origin, at = point(words, at)
            orientation = words[at]
            at += 1
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"pin {name}: unknown orientation {orientation}")
            port["origin"] = (origin, orientation)
    return pin


def read_def(path):
    words = tokens(path)
    design = None
    units = None
    die = None
    pins = None
    at = 0
    while at < len(words):
        word = words[at]
        if word == "DESIGN" and design is None:
            design = words[at + 1]
            at += 2
        elif word == "UNITS" and words[at + 1:at + 3] == ["DISTANCE", "MICRONS"]:
            units = int(words[at + 3])
            at += 4
        elif word == "DIEAREA":
            corners = []
            at += 1
            while words[at] == "(":
                corner, at = point(words, at)
                corners.append(corner)
            xs = sorted({x for x, _ in corners})
            ys = sorted({y for _, y in corners})
            if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                raise Unreadable(f"{path}: the die is not a rectangle")
            die = (xs[0], ys[0], xs[1], ys[1])
        elif word == "PINS":
            pins = []
            at += 3
            statement = []
            while at < len(words) and not (words[at] == "END" and words[at + 1] == "PINS"):
                if words[at] == ";":
                    if statement:
                        pins.append(statement)
                    statement = []
                else:
                    statement.append(words[at])
                at += 1
            if at >= len(words):
                raise Unreadable(f"{path}: the PINS section has no end")
            at += 2
        else:
            at += 1
    if units is None or die is None or pins is None:
        missing = [name for name, value in (("UNITS", units), ("DIEAREA", die), ("PINS", pins)) if value is None]
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    read = []
    for statement in pins:
        if statement[0] != "-" or len(statement) < 2:
            raise Unreadable(f"{path}: a pin statement was expected at '{' '.join(statement[:6])}'")
        read.append(read_pin(statement))
    return design or os.path.basename(path), units, die, read


def place(pin, port, die, units):
    if port["origin"] is None or not port["shapes"]:
        return None, f"pin {pin['name']} is not placed"
    (x0, y0), orientation = port["origin"]
    turn = ORIENTATIONS[orientation]
    xs = []
    ys = []
    layers = []
    for layer, corners in port["shapes"]:
        if layer not in layers:
            layers.append(layer)
        for x, y in corners:
            dx, dy = turn(x, y)
            xs.append(x0 + dx)
            ys.append(y0 + dy)
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    touched = []
    if top >= die[3]:
        touched.append("north")
    if right >= die[2]:
        touched.append("east")
    if bottom <= die[1]:
        touched.append("south")
    if left <= die[0]:
        touched.append("west")
    where = f"({(left + right) / 2 / units:.3f}, {(bottom + top) / 2 / units:.3f}) um"
    if not touched:
        return None, f"pin {pin['name']} at {where} touches no edge of the die"
    if len(touched) > 1:
        return None, f"pin {pin['name']} at {where} touches the {' and '.join(touched)} edges"
    row = {
        "name": pin["name"],
        "direction": pin["direction"],
        "edge": touched[0],
        "layer": "/".join(layers),
        "x": (left + right) / 2 / units,
        "y": (bottom + top) / 2 / units,
    }
    return row, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--output", help="CSV file to write; standard output if left out")
    args = parser.parse_args()

    try:
        design, units, die, pins = read_def(args.def_file)
    except (Unreadable, IndexError) as error:
        text = str(error) if isinstance(error, Unreadable) else f"{args.def_file}: ends in the middle of a statement"
        print(f"FAIL {text}")
        print("pin_order: could not run")
        return 2

    rows = []
    faults = []
    supplies = []
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin["name"])
            continue
        if not pin["ports"]:
            faults.append(f"pin {pin['name']} has no shape")
            continue
        for port in pin["ports"]:
            row, fault = place(pin, port, die, units)
            if fault:
                faults.append(fault)
            else:
                rows.append(row)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"pin_order: {len(faults)} of {len(faults) + len(rows)} signal pins lie on no single edge of {args.def_file}")
        return 1

    # North and south run west to east, east and west south to north.
    rows.sort(key=lambda row: (EDGES.index(row["edge"]),
                               row["x"] if row["edge"] in ("north", "south") else row["y"], row["name"]))
    text = io.StringIO()
    command = " ".join(["scripts/pin_order.py"] + sys.argv[1:])
    text.write(f"# {design} pin order, written by {command}\n")
    table = csv.writer(text, lineterminator="\n")
    table.writerow(["name", "direction", "edge", "layer", "x_um", "y_um"])
    for row in rows:
        table.writerow([row["name"], row["direction"], row["edge"], row["layer"], f"{row['x']:.3f}", f"{row['y']:.3f}"])
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text.getvalue())
    else:
        sys.stdout.write(text.getvalue())

    counts = ", ".join(f"{sum(row['edge'] == edge for row in rows)} {edge}" for edge in EDGES)
    skipped = f"; supply pins, not listed: {', '.join(supplies)}" if supplies else ""
    print(f"pin_order: {len(rows)} signal pins ({counts}){skipped}", file=sys.stderr if not args.output else sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
