#!/usr/bin/env python3
"""Turns every net of a patched DEF but the changed ones into a special net"""
import argparse
import json
import sys

import def_nets


def read_changed(path):
    """Nets to route and nets removed, from the edit session's list"""
    routed, removed = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or fields[0] not in ("route", "removed"):
                raise def_nets.Unparsed("%s: unread line: %s" % (path, line.strip()))
            (routed if fields[0] == "route" else removed).append(fields[1])
    return routed, removed


# A regular wire ends half its width past its last point, a special wire at
# its point, so each segment is written from the ends of its rectangle.
# Patches and vias keep their places.
def special_statement(shape):
    if shape[0] == "via":
        _, layer, via, x, y = shape
        return "%s 0 ( %d %d ) %s" % (layer, x, y, via)
    _, layer, x0, y0, x1, y1 = shape
    if (y1 - y0) % 2 == 0:
        middle = (y0 + y1) // 2
        return "%s %d ( %d %d ) ( %d %d )" % (layer, y1 - y0, x0, middle, x1, middle)
    if (x1 - x0) % 2 == 0:
        middle = (x0 + x1) // 2
        return "%s %d ( %d %d ) ( %d %d )" % (layer, x1 - x0, middle, y0, middle, y1)
    raise def_nets.Unparsed("a rectangle of odd width and height on %s at ( %d %d )" % (layer, x0, y0))


class Layout:
    """Pins and vias of a DEF, to find what a net's wires touch"""

    def __init__(self, lines, lefs, tech_lef, base_lines):
        self.macros = def_nets.lef_macros(lefs)
        # cells that the ECO removed keep their base places for the pins
        # that their nets lost
        self.placed = dict(def_nets.components(base_lines), **def_nets.components(lines))
        self.ports = def_nets.port_rects(lines)
        self.vias = dict(def_nets.lef_via_rects(tech_lef), **def_nets.def_via_rects(lines))

    def pin_rects(self, connection):
        component, pin = connection.split()
        if component == "PIN":
            return self.ports[pin]
        master, x, y, orient = self.placed[component]
        macro = self.macros[master]
        return [(layer,) + def_nets.placed_rect(macro["size"], orient, x, y, rect)
                for layer, *rect in macro["pins"][pin]]


# A changed net whose base wires reach above the ECO's layers keeps them
# where they still serve it, so that the upper masks stay. The branch to
# each pin that the net lost is taken off, from the pin back to the first
# wire that serves another pin or reaches the upper layers. A net that then
# falls apart, or whose wire to a lost pin also touches a kept one, is
# routed again whole, as is every changed net that lies on the ECO's
# layers alone.
def keep_wiring(name, base_text, patched_text, layout, widths, rules, allowed):
    header, statements = def_nets.split_entry(base_text)
    before = set(def_nets.connections(header))
    after = set(def_nets.connections(def_nets.split_entry(patched_text)[0]))
    kept_pins = sorted(before & after)
    lost = sorted(before - after)
    if not statements or not kept_pins:
        return None
    shapes = def_nets.shapes(name, header, statements, widths, rules)
    rects = [def_nets.statement_rects(shape, layout.vias) for shape in shapes]
    if all(rect[0] in allowed for boxes in rects for rect in boxes):
        return None
    count = len(shapes)
    neighbours = [set() for _ in range(count)]
    for i in range(count):
        for j in range(i + 1, count):
            if any(def_nets.touch(a, b) for a in rects[i] for b in rects[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)

    def touching(pins):
        found = {}
        for pin in pins:
            boxes = layout.pin_rects(pin)
            found[pin] = {i for i in range(count) if any(def_nets.touch(a, b) for a in rects[i] for b in boxes)}
        return found

    on_kept = touching(kept_pins)
    on_lost = touching(lost)
    serving = set().union(*on_kept.values())
    removed = set().union(*on_lost.values()) if lost else set()
    if removed & serving:
        return None

    # Wires above the ECO's layers stay, and so do the wires that they
    # touch, so that a branch to a lost pin keeps its upper part as a stub.
    upper = {i for i in range(count) if any(rect[0] not in allowed for rect in rects[i])}
    protected = upper | {j for i in upper for j in neighbours[i] if shapes[j][0] == "rect"}
    if removed & protected:
        return None
    patches = {i for i, statement in enumerate(statements) if "RECT" in statement}
    pin_layers = {i: {box[0] for pin in kept_pins if i in on_kept[pin] for box in layout.pin_rects(pin)}
                  for i in serving}

    def dangling(i):
        supports = [j for j in neighbours[i] - removed if j not in patches]
        if shapes[i][0] == "via":
            sides = {rect[0] for rect in rects[i] if rect[0].startswith("M")}
            for side in sides:
                held = side in pin_layers.get(i, ())
                held = held or any(any(a[0] == side and def_nets.touch(a, b) for a in rects[i] for b in rects[j])
                                   for j in supports)
                if not held:
                    return True
            return False
        return len(supports) + (1 if i in serving else 0) <= 1

    pending = set()
    for i in removed:
        pending |= neighbours[i]
    while pending:
        i = pending.pop()
        if i in removed or i in patches or i in protected:
            continue
        if dangling(i):
            removed.add(i)
            pending |= neighbours[i]
    for i in patches:
        if not any(j not in patches for j in neighbours[i] - removed):
            removed.add(i)

    # what the kept pins still reach
    start = next(iter(on_kept[kept_pins[0]]), None)
    if start is None or start in removed:
        return None
    reached = {start}
    stack = [start]
    while stack:
        for j in neighbours[stack.pop()] - removed - reached:
            reached.add(j)
            stack.append(j)
    if any(not (on_kept[pin] & reached) for pin in kept_pins):
        return None

    # A piece that reached the kept pins only through a lost pin's cell
    # stays where it lies above the ECO's layers, and the router joins it
    # to the net again.
    groups = {i: 0 for i in reached}
    left = set(range(count)) - removed - reached
    while left:
        seed = left.pop()
        piece = {seed}
        stack = [seed]
        while stack:
            for j in neighbours[stack.pop()] & left:
                left.discard(j)
                piece.add(j)
                stack.append(j)
        if piece & upper:
            group = max(groups.values()) + 1
            groups.update({i: group for i in piece})
    return {"items": [(statements[i], shapes[i], groups[i]) for i in sorted(groups)],
            "pins": kept_pins, "gained": sorted(after - before), "header": header}


tap_length = 300


def tap_candidates(shapes, allowed):
    return [shape for shape in shapes if shape[0] == "rect" and shape[1] in allowed and shape[1] != "M1" and
            max(shape[4] - shape[2], shape[5] - shape[3]) >= tap_length]


def distance(shape, x, y):
    return max(shape[2] - x, 0, x - shape[4]) + max(shape[3] - y, 0, y - shape[5])


# Taps of a kept net: one on the wires that serve its kept pins, nearest
# the pins it gained, and one on each upper piece to be joined again. The
# router reaches a tap from above or below, so a tap is a wire long enough
# to have room beside the vias at its ends. An upper piece without such a
# wire is given up; a net with pins to reach and no tap is routed whole.
def choose_taps(result, layout, allowed):
    pieces = sorted({group for _, _, group in result["items"] if group})
    for group in pieces:
        if not tap_candidates([shape for _, shape, g in result["items"] if g == group], allowed):
            result["items"] = [item for item in result["items"] if item[2] != group]
    pieces = sorted({group for _, _, group in result["items"] if group})
    if not result["gained"] and not pieces:
        return []
    trunk = tap_candidates([shape for _, shape, g in result["items"] if g == 0], allowed)
    if not trunk:
        return None
    if result["gained"]:
        points = [layout.pin_rects(pin)[0][1:] for pin in result["gained"]]
    else:
        points = [shape[2:] for _, shape, g in result["items"] if g and shape[0] == "rect"]
    x = sum(box[0] + box[2] for box in points) / (2 * len(points))
    y = sum(box[1] + box[3] for box in points) / (2 * len(points))
    chosen = [min(trunk, key=lambda shape: distance(shape, x, y))]
    x = (chosen[0][2] + chosen[0][4]) / 2
    y = (chosen[0][3] + chosen[0][5]) / 2
    for group in pieces:
        candidates = tap_candidates([shape for _, shape, g in result["items"] if g == group], allowed)
        chosen.append(min(candidates, key=lambda shape: distance(shape, x, y)))
    return chosen


def tap_entry(tap, name, shape):
    """A port on one of a kept net's wires, for the router to reach"""
    _, layer, x0, y0, x1, y1 = shape
    return ["    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (tap, name),
            "      + PORT",
            "        + LAYER %s ( 0 0 ) ( %d %d )" % (layer, x1 - x0, y1 - y0),
            "        + FIXED ( %d %d ) N ;" % (x0, y0)]


def special_entry(name, header, shapes):
    header = list(header)
    for i, token in enumerate(header[:-1]):
        if token == "+" and header[i + 1] == "NONDEFAULTRULE":
            del header[i:i + 3]
            break
    lines = ["    " + " ".join(header)]
    for index, shape in enumerate(shapes):
        lines.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", special_statement(shape)))
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--release", help="held nets that are routed again, with their wires taken off")
    parser.add_argument("--base", help="base DEF, whose wires of the changed nets are kept where they still serve")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF, for the pins")
    parser.add_argument("--layers", help="routing layers of the ECO, as M2-M4: where a tap may lie")
    parser.add_argument("--kept", help="JSON of the kept wiring, for the splice")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        lines = def_nets.read_lines(args.patched)
        routed, _ = read_changed(args.nets)
        released = read_changed(args.release)[0] if args.release else []
        widths = def_nets.lef_widths(args.tech_lef)
        rules = def_nets.rule_widths(lines)
        nets = def_nets.entries(lines, "NETS")
        def_nets.entries(lines, "SPECIALNETS")
    except (OSError, def_nets.Unparsed) as error:
        print("eco_hold_nets: %s" % error)
        return 2

    names = {name for name, _ in nets}
    missing = [name for name in routed + released if name not in names]
    if missing:
        print("eco_hold_nets: changed nets not in the DEF: %s" % " ".join(missing[:10]))
        return 2

    kept = {}
    try:
        if args.base:
            bottom, top = args.layers.split("-")
            order = [layer for layer in widths if layer.startswith("M")]
            allowed = set(order[:order.index(top) + 1]) | {"V%d" % i for i in range(1, order.index(top) + 1)}
            base_lines = def_nets.read_lines(args.base)
            base = dict(def_nets.entries(base_lines, "NETS"))
            layout = Layout(lines, args.lef, args.tech_lef, base_lines)
            patched = dict(nets)
            for name in routed:
                if name in base:
                    result = keep_wiring(name, base[name], patched[name], layout, widths, rules, allowed)
                    if result:
                        kept[name] = result
    except (OSError, KeyError, def_nets.Unparsed) as error:
        print("eco_hold_nets: %s" % error)
        return 2

    keep = set(routed) | set(released)
    regular, special, taps = [], [], []
    try:
        for name, text in nets:
            if name in released:
                header, _ = def_nets.split_entry(text)
                regular.append("    " + " ".join(header) + " ;")
                continue
            if name in kept:
                result = kept[name]
                header, _ = def_nets.split_entry(text)
                attributes = header[header.index("+"):] if "+" in header else []
                taps_of_net = choose_taps(result, layout, allowed)
                if taps_of_net is None:
                    del kept[name]
                    regular.extend(text)
                    continue
                shapes = [shape for _, shape, _ in result["items"]]
                if not taps_of_net:
                    special.extend(special_entry(name, header, shapes))
                    continue
                tap_names = []
                for index, tap in enumerate(taps_of_net):
                    tap_name = "%s__eco_tap%d" % (name, index)
                    taps.extend(tap_entry(tap_name, name, tap))
                    tap_names.append(tap_name)
                held = ["-", name + "__eco_held"] + ["( %s )" % pin for pin in result["pins"]] + attributes
                special.extend(special_entry(name, " ".join(held).split(),
                                             [shape for shape in shapes if shape not in taps_of_net]))
                regular.append("    - %s %s %s %s ;" % (
                    name, " ".join("( PIN %s )" % tap for tap in tap_names),
                    " ".join("( %s )" % pin for pin in result["gained"]), " ".join(attributes)))
                result["taps"] = tap_names
                continue
            if name in keep:
                regular.extend(text)
                continue
            header, statements = def_nets.split_entry(text)
            shapes = def_nets.shapes(name, header, statements, widths, rules) if statements else []
            special.extend(special_entry(name, header, shapes))
    except def_nets.Unparsed as error:
        print("eco_hold_nets: %s" % error)
        return 2
    to_route = len(keep) - sum(1 for result in kept.values() if not result.get("taps"))
    held_kept = sum(len(result.get("taps", [])) for result in kept.values())

    net_start, net_end = def_nets.section(lines, "NETS")
    special_start, special_end = def_nets.section(lines, "SPECIALNETS")
    pin_start, pin_end = def_nets.section(lines, "PINS")
    special_count = int(lines[special_start].split()[1]) + len(nets) - len(keep) + len(kept)
    out = []
    for index, line in enumerate(lines):
        if index == pin_start:
            out.append("PINS %d ;" % (int(line.split()[1]) + held_kept))
        elif index == pin_end:
            out.extend(taps)
            out.append(line)
        elif index == special_start:
            out.append("SPECIALNETS %d ;" % special_count)
        elif index == special_end:
            out.extend(special)
            out.append(line)
        elif index == net_start:
            out.append("NETS %d ;" % to_route)
        elif net_start < index < net_end:
            continue
        elif index == net_end:
            out.extend(regular)
            out.append(line)
        else:
            out.append(line)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    if args.kept:
        with open(args.kept, "w") as handle:
            json.dump({name: {"statements": [" ".join(statement) for statement, _, _ in result["items"]],
                              "gained": result["gained"], "taps": result.get("taps", []),
                              "pieces": len({group for _, _, group in result["items"] if group})}
                       for name, result in kept.items()}, handle, indent=1)
    print("eco_hold_nets: %d nets held as special nets, %d changed nets keep their base wires where they still "
          "serve, %d nets to route, %d of them released" % (len(nets) - len(keep), len(kept), to_route, len(released)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
