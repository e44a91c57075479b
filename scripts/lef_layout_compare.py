#!/usr/bin/env python3
"""LEF abstract of a block against the block's final DEF."""
import argparse
import os
import re
import sys
from fractions import Fraction

EDGES = ("north", "east", "south", "west")
SHOWN = 20

# DEF orientations as maps of a pin shape's offset (x, y), as the router's
# DEF reader places them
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


# LEF

LEF_SKIPPED_IN_MACRO = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ", "PROPERTY",
                        "FIXEDMASK", "POWER"}
LEF_SKIPPED_IN_PIN = {"SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN",
                      "PROPERTY", "CAPACITANCE"}


class LefWords:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise Unreadable(f"cannot read {path}: {error}")
        self.path = path
        self.words = []
        for number, line in enumerate(text.splitlines(), 1):
            for word in line.replace(";", " ; ").split():
                if word.startswith("#"):
                    break
                self.words.append((word, number))
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise Unreadable(f"{self.path}: ends in the middle of a statement")
        word = self.words[self.at][0]
        self.at += 1
        return word

    def peek(self):
        return self.words[self.at][0] if self.at < len(self.words) else None

    def line(self):
        return self.words[min(self.at, len(self.words) - 1)][1] if self.words else 0

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def fail(self, text):
        raise Unreadable(f"{self.path}, line {self.line()}: {text}")

    def block_end(self, name):
        if self.next() != name:
            self.fail(f"END {name} was expected")


def lef_number(words, text, reader):
    try:
        return Fraction(text)
    except ValueError:
        reader.fail(f"a number was expected at '{' '.join(words)}'")


def read_lef_geometry(reader, owner):
    """LAYER and RECT statements up to END; returns [(layer, (x1, y1, x2, y2))]."""
    shapes = []
    layer = None
    while True:
        word = reader.next()
        if word == "END":
            return shapes
        words = [word] + reader.statement()
        if word == "LAYER":
            layer = words[1]
        elif word == "RECT":
            numbers = words[3:] if words[1:2] == ["MASK"] else words[1:]
            if len(numbers) != 4 or layer is None:
                reader.fail(f"{owner}: a rectangle on a layer was expected at '{' '.join(words)}'")
            x1, y1, x2, y2 = (lef_number(words, value, reader) for value in numbers)
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif word in ("WIDTH", "CLASS"):
            continue
        else:
            reader.fail(f"{owner}: {word} is not compared by this check")


def read_lef(path):
    reader = LefWords(path)
    units = None
    macros = {}
    while reader.peek() is not None:
        word = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "NOWIREEXTENSIONATPIN"):
            reader.statement()
        elif word == "UNITS":
            while True:
                key = reader.next()
                if key == "END":
                    reader.block_end("UNITS")
                    break
                words = [key] + reader.statement()
                if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3 and words[2].isdigit():
                    units = int(words[2])
        elif word == "PROPERTYDEFINITIONS":
            while reader.next() != "END" or reader.peek() != "PROPERTYDEFINITIONS":
                pass
            reader.next()
        elif word == "MACRO":
            name = reader.next()
            macros[name] = read_macro(reader, name)
        elif word == "END" and reader.peek() == "LIBRARY":
            reader.next()
            break
        else:
            reader.fail(f"{word} is not expected in a block abstract")
    if units is None:
        raise Unreadable(f"{path}: no UNITS DATABASE MICRONS")
    if not macros:
        raise Unreadable(f"{path}: no MACRO")
    return units, macros


def read_macro(reader, name):
    macro = {"size": None, "origin": (Fraction(0), Fraction(0)), "pins": {}, "obs": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.block_end(name)
            return macro
        if word == "SIZE":
            words = reader.statement()
            if len(words) != 3 or words[1] != "BY":
                reader.fail(f"SIZE x BY y was expected at 'SIZE {' '.join(words)}'")
            macro["size"] = (lef_number(words, words[0], reader), lef_number(words, words[2], reader))
        elif word == "ORIGIN":
            words = reader.statement()
            if len(words) != 2:
                reader.fail(f"ORIGIN x y was expected at 'ORIGIN {' '.join(words)}'")
            macro["origin"] = (lef_number(words, words[0], reader), lef_number(words, words[1], reader))
        elif word == "PIN":
            pin_name = reader.next()
            if pin_name in macro["pins"]:
                reader.fail(f"pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_lef_pin(reader, pin_name)
        elif word == "OBS":
            macro["obs"].extend(read_lef_geometry(reader, "OBS"))
        elif word == "DENSITY":
            while reader.next() != "END":
                pass
        elif word in LEF_SKIPPED_IN_MACRO:
            reader.statement()
        else:
            reader.fail(f"macro {name}: {word} is not expected")


def read_lef_pin(reader, name):
    pin = {"direction": "", "use": "SIGNAL", "shapes": []}
    while True:
        word = reader.next()
        if word == "END":
            reader.block_end(name)
            return pin
        if word == "PORT":
            pin["shapes"].extend(read_lef_geometry(reader, f"pin {name}"))
            continue
        words = reader.statement()
        if word == "DIRECTION" and words:
            pin["direction"] = words[0]
        elif word == "USE" and words:
            pin["use"] = words[0]
        elif word in LEF_SKIPPED_IN_PIN or word.startswith("ANTENNA"):
            continue
        else:
            reader.fail(f"pin {name}: {word} is not expected")


# DEF

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
ROUTE_LAYER = re.compile(r"(?:^|\s)(?:ROUTED|NEW|FIXED|COVER|NOSHIELD)\s+([^\s(;+]+)")
SHAPE_LAYER = re.compile(r"\+\s*(?:RECT|POLYGON)\s+([^\s(;+]+)")
ROUTE_WORD = re.compile(r"(?:^|\s)(?:ROUTED|NEW|NOSHIELD)(?:\s|$)|\+\s*(?:RECT|POLYGON)\s")
SECTION = re.compile(r"^(VIAS|PINS|NETS|SPECIALNETS|BLOCKAGES|FILLS|COMPONENTS|PROPERTYDEFINITIONS|"
                     r"NONDEFAULTRULES|REGIONS|GROUPS|STYLES|SCANCHAINS|PINPROPERTIES|SLOTS|COMPONENTMASKSHIFT|"
                     r"BEGINEXT|TECHNOLOGY)\b")


def def_point(words, at, path):
    if words[at:at + 1] != ["("] or words[at + 3:at + 4] != [")"]:
        raise Unreadable(f"{path}: a point was expected at '{' '.join(words[at:at + 4])}'")
    try:
        return (int(words[at + 1]), int(words[at + 2])), at + 4
    except ValueError:
        raise Unreadable(f"{path}: a point was expected at '{' '.join(words[at:at + 4])}'")


def read_def_pin(words, path):
    name = words[1]
    pin = {"direction": "", "use": "SIGNAL", "ports": []}
    port = None

    def open_port():
        new = {"shapes": [], "origin": None}
        pin["ports"].append(new)
        return new

    at = 2
    while at < len(words):
        if words[at] != "+":
            raise Unreadable(f"{path}: pin {name}: '+' was expected at '{' '.join(words[at:at + 4])}'")
        key = words[at + 1] if at + 1 < len(words) else ""
        at += 2
        if key in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
            if at >= len(words):
                raise Unreadable(f"{path}: pin {name}: {key} has no value")
            if key == "DIRECTION":
                pin["direction"] = words[at]
            elif key == "USE":
                pin["use"] = words[at]
            at += 1
        elif key == "SPECIAL":
            continue
        elif key == "PORT":
            port = open_port()
        elif key == "LAYER":
            port = port or open_port()
            layer = words[at]
            at += 1
            while at < len(words) and words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            first, at = def_point(words, at, path)
            second, at = def_point(words, at, path)
            port["shapes"].append((layer, first, second))
        elif key in ("FIXED", "PLACED", "COVER"):
            port = port or open_port()
            origin, at = def_point(words, at, path)
            orientation = words[at] if at < len(words) else ""
            at += 1
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"{path}: pin {name}: unknown orientation '{orientation}'")
            port["origin"] = (origin, orientation)
        elif key.startswith("ANTENNA"):
            while at < len(words) and words[at] != "+":
                at += 1
        else:
            raise Unreadable(f"{path}: pin {name}: + {key} is not compared by this check")
    return name, pin


def read_def(path):
    """Design, units, die, pins and the layers that the routing uses, in one pass."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    design = None
    units = None
    die = None
    pins = {}
    pin_count = None
    found = set()
    routing = set()
    ended = False
    section = None
    statement = []
    number = 0
    try:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if section is None:
                if text.startswith("END DESIGN"):
                    ended = True
                    break
                match = SECTION.match(text)
                if match:
                    section = match.group(1)
                    found.add(section)
                    if section == "PINS":
                        count = re.match(r"PINS\s+(\d+)\s*;", text)
                        if not count:
                            raise Unreadable(f"{path}, line {number}: 'PINS count ;' was expected")
                        pin_count = int(count.group(1))
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    if not words[3].isdigit():
                        raise Unreadable(f"{path}, line {number}: units '{' '.join(words)}' not read")
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = [(int(x), int(y)) for x, y in POINT.findall(" ".join(words))]
                    xs = sorted({x for x, _ in corners})
                    ys = sorted({y for _, y in corners})
                    if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
                        raise Unreadable(f"{path}, line {number}: the die is not a rectangle")
                    die = (xs[0], ys[0], xs[1], ys[1])
                continue
            if text.startswith("END " + section):
                if statement:
                    raise Unreadable(f"{path}, line {number}: the {section} section ends inside a statement")
                section = None
                continue
            if section in ("PINS", "VIAS", "BLOCKAGES", "FILLS"):
                statement.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(statement).replace(";", " ; ").split()[:-1]
                statement = []
                if words[:1] != ["-"] or len(words) < 2:
                    raise Unreadable(f"{path}, line {number}: a '- name' statement was expected in {section}")
                if section == "PINS":
                    name, pin = read_def_pin(words, path)
                    pins[name] = pin
                elif section == "VIAS" and "LAYERS" in words:
                    at = words.index("LAYERS")
                    routing.update((words[at + 1], words[at + 3]))
                elif section in ("BLOCKAGES", "FILLS") and words[1] == "LAYER":
                    routing.add(words[2])
            elif section in ("NETS", "SPECIALNETS"):
                layers = ROUTE_LAYER.findall(text) + SHAPE_LAYER.findall(text)
                if ROUTE_WORD.search(text) and not layers:
                    raise Unreadable(f"{path}, line {number}: a routed layer was expected in '{text[:80]}'")
                routing.update(layers)
    except UnicodeDecodeError as error:
        raise Unreadable(f"{path}, line {number + 1}: {error}")
    finally:
        handle.close()
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")
    missing = [name for name, value in (("UNITS DISTANCE MICRONS", units), ("DIEAREA", die)) if value is None]
    missing += [name for name in ("PINS", "NETS", "SPECIALNETS") if name not in found]
    if missing:
        raise Unreadable(f"{path}: no {', '.join(missing)}")
    if pin_count != len(pins):
        raise Unreadable(f"{path}: PINS gives {pin_count} pins but {len(pins)} were read")
    return design, units, die, pins, routing


# comparison

def edge_of(rects, width, height):
    touched = set()
    for _, (x1, y1, x2, y2) in rects:
        if y2 >= height:
            touched.add("north")
        if x2 >= width:
            touched.add("east")
        if y1 <= 0:
            touched.add("south")
        if x1 <= 0:
            touched.add("west")
    return "+".join(edge for edge in EDGES if edge in touched) or "none"


def def_pin_rects(name, pin, die, faults):
    rects = []
    for port in pin["ports"]:
        if port["origin"] is None:
            faults.append(f"pin {name} is not placed in the layout")
            continue
        (x0, y0), orientation = port["origin"]
        turn = ORIENTATIONS[orientation]
        for layer, first, second in port["shapes"]:
            xa, ya = turn(*first)
            xb, yb = turn(*second)
            rects.append((layer, (x0 + min(xa, xb) - die[0], y0 + min(ya, yb) - die[1],
                                  x0 + max(xa, xb) - die[0], y0 + max(ya, yb) - die[1])))
    return sorted(rects)


def lef_rects(shapes, origin, units, lef_units, owner, faults):
    """LEF rectangles moved by ORIGIN, in the layout's database units."""
    rects = []
    for layer, box in shapes:
        moved = (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])
        if any((value * lef_units).denominator != 1 for value in box):
            faults.append(f"{owner}: a rectangle on {layer} is off the abstract's grid of 1/{lef_units} um")
        scaled = [value * units for value in moved]
        if any(value.denominator != 1 for value in scaled):
            faults.append(f"{owner}: a rectangle on {layer} is off the layout's grid of 1/{units} um")
            continue
        rects.append((layer, tuple(int(value) for value in scaled)))
    return sorted(rects)


def describe(rects, units):
    return ", ".join(f"{layer} ({x1 / units:g} {y1 / units:g}) ({x2 / units:g} {y2 / units:g})"
                     for layer, (x1, y1, x2, y2) in rects[:3]) + (" ..." if len(rects) > 3 else "")


def compare(lef_path, def_path):
    lef_units, macros = read_lef(lef_path)
    design, units, die, def_pins, routing = read_def(def_path)
    name = design if design in macros else None
    if name is None:
        if len(macros) != 1:
            raise Unreadable(f"{lef_path}: no MACRO {design}")
        name = next(iter(macros))
    macro = macros[name]
    if macro["size"] is None:
        raise Unreadable(f"{lef_path}: macro {name} has no SIZE")
    faults = []
    if name != design:
        faults.append(f"the abstract's macro is {name}, the layout's design {design}")

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    size = tuple(value * units for value in macro["size"])
    if size != (width, height):
        faults.append(f"SIZE {macro['size'][0]} BY {macro['size'][1]} against a die of "
                      f"{Fraction(width, units)} x {Fraction(height, units)} um")
    origin = tuple(value * units for value in macro["origin"])
    if origin != (-die[0], -die[1]):
        faults.append(f"ORIGIN {macro['origin'][0]} {macro['origin'][1]} against a die corner at "
                      f"({Fraction(die[0], units)}, {Fraction(die[1], units)}) um")

    # pins
    lef_pins = macro["pins"]
    for pin in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"pin {pin} is in the layout but not in the abstract")
    for pin in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"pin {pin} is in the abstract but not in the layout")
    edges = {edge: 0 for edge in EDGES}
    supplies = 0
    shapes = 0
    for pin in sorted(set(lef_pins) & set(def_pins)):
        ours = lef_pins[pin]
        theirs = def_pins[pin]
        if ours["direction"] != theirs["direction"]:
            faults.append(f"pin {pin}: DIRECTION {ours['direction'] or 'none'} in the abstract, "
                          f"{theirs['direction'] or 'none'} in the layout")
        if ours["use"] != theirs["use"]:
            faults.append(f"pin {pin}: USE {ours['use']} in the abstract, {theirs['use']} in the layout")
        abstract = lef_rects(ours["shapes"], macro["origin"], units, lef_units, f"pin {pin}", faults)
        layout = def_pin_rects(pin, theirs, die, faults)
        if not layout:
            faults.append(f"pin {pin} has no shape in the layout")
        if abstract != layout:
            ours_layers = sorted({layer for layer, _ in abstract})
            theirs_layers = sorted({layer for layer, _ in layout})
            if ours_layers != theirs_layers:
                faults.append(f"pin {pin}: on {'/'.join(ours_layers) or 'no layer'} in the abstract, "
                              f"{'/'.join(theirs_layers) or 'no layer'} in the layout")
            else:
                faults.append(f"pin {pin}: abstract {describe(abstract, units)}, layout {describe(layout, units)}")
        edge = edge_of(layout, width, height)
        abstract_edge = edge_of(abstract, width, height)
        if abstract_edge != edge:
            faults.append(f"pin {pin}: on the {abstract_edge} edge in the abstract, the {edge} edge in the layout")
        shapes += len(abstract)
        if theirs["use"] in ("POWER", "GROUND"):
            supplies += 1
        elif edge in edges:
            edges[edge] += 1
        else:
            faults.append(f"signal pin {pin} is on {'no' if edge == 'none' else 'more than one'} edge of the die")

    # Every layer that carries a shape is closed over the whole outline,
    # so each routed layer of the layout needs exactly that rectangle.
    obstructions = lef_rects(macro["obs"], macro["origin"], units, lef_units, "OBS", faults)
    outline = (0, 0, width, height)
    closed = {layer for layer, box in obstructions if box == outline}
    for layer, box in obstructions:
        if box != outline:
            faults.append(f"OBS on {layer} covers {describe([(layer, box)], units)}, not the whole outline")
    for layer in sorted(routing - closed):
        faults.append(f"the layout routes on {layer}, which no OBS over the whole outline closes")
    if not routing:
        faults.append("the layout routes on no layer")
    others = sorted(closed - routing)

    signal = sum(edges.values())
    summary = (f"{len(lef_pins)} pins ({signal} signal: "
               + ", ".join(f"{edges[edge]} {edge}" for edge in EDGES)
               + f"; {supplies} supply), {shapes} pin shapes, OBS closes the {len(routing & closed)} routed layers "
               + f"{'/'.join(sorted(routing & closed, key=layer_key))}")
    if others:
        summary += f" and also {'/'.join(sorted(others, key=layer_key))}"
    return name, faults, summary


def layer_key(layer):
    match = re.match(r"([A-Za-z]+)(\d+)$", layer)
    return (match.group(1), int(match.group(2))) if match else (layer, 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", metavar="LEF")
    parser.add_argument("def_file", metavar="DEF")
    args = parser.parse_args()

    try:
        name, faults, summary = compare(args.lef, args.def_file)
    except Unreadable as error:
        print(f"FAIL {error}")
        print("lef_layout_compare: could not run")
        return 2

    for fault in faults[:SHOWN]:
        print(f"FAIL {fault}")
    if len(faults) > SHOWN:
        print(f"FAIL ... and {len(faults) - SHOWN} more")
    where = f"{os.path.basename(args.lef)} against {args.def_file}"
    if faults:
        print(f"lef_layout_compare: {len(faults)} differences, {name} {where}: {summary}")
        return 1
    print(f"lef_layout_compare: {name} {where} agree: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
