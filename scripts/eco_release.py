#!/usr/bin/env python3
"""Held nets whose wires crowd the violations that an ECO route left"""
import argparse
import re
import sys

import def_nets
from eco_hold_nets import read_changed

VIOLATION = re.compile(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def read_violations(path):
    found = []
    sources = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("violation type:"):
                continue
            if line.strip().startswith("srcs:"):
                sources = re.findall(r"net:(\S+)", line)
                continue
            match = VIOLATION.match(line)
            if not match:
                raise def_nets.Unparsed("%s: unread line: %s" % (path, line.strip()))
            box = tuple(round(float(value) * 1000) for value in match.groups()[:4])
            found.append((match.group(5), box, sources))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("nets")
    parser.add_argument("drc")
    parser.add_argument("release")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layers", required=True, help="routing layers of the ECO, as M2-M4")
    parser.add_argument("--margin", type=int, default=150, help="reach around a violation, nm")
    args = parser.parse_args()

    try:
        lines = def_nets.read_lines(args.patched)
        routed, removed = read_changed(args.nets)
        released = set(read_changed(args.release)[0]) if open(args.release).read().strip() else set()
        violations = read_violations(args.drc)
        widths = def_nets.lef_widths(args.tech_lef)
        rules = def_nets.rule_widths(lines)
        via_layers = dict(def_nets.lef_via_layers(args.tech_lef), **def_nets.def_via_layers(lines))
        nets = def_nets.entries(lines, "NETS")
    except (OSError, def_nets.Unparsed) as error:
        print("eco_release: %s" % error)
        return 2
    if not violations:
        print("eco_release: no violations in %s" % args.drc)
        return 2

    bottom, top = args.layers.split("-")
    order = [layer for layer in widths if layer.startswith("M")]
    allowed = set(order[order.index(bottom):order.index(top) + 1]) | {"M1"}
    taken = set(routed) | set(removed) | released

    chosen = []
    for name, text in nets:
        if name in taken:
            continue
        header, statements = def_nets.split_entry(text)
        if "CLOCK" in header:
            continue
        shapes = def_nets.shapes(name, header, statements, widths, rules)
        boxes = []
        for shape in shapes:
            if shape[0] == "rect":
                boxes.append((shape[1], shape[2:]))
            else:
                _, _, via, x, y = shape
                for layer in via_layers[via]:
                    boxes.append((layer, (x, y, x, y)))
        if any(layer.startswith("M") and layer not in allowed for layer, _ in boxes):
            continue
        for layer, box, sources in violations:
            x0, y0, x1, y1 = box
            near = name in sources or any(
                shape_layer == layer and shape_box[0] < x1 + args.margin and shape_box[2] > x0 - args.margin and
                shape_box[1] < y1 + args.margin and shape_box[3] > y0 - args.margin
                for shape_layer, shape_box in boxes)
            if near:
                chosen.append(name)
                break

    with open(args.release, "a") as handle:
        for name in chosen:
            handle.write("route %s\n" % name)
    print("eco_release: %d violations, %d held nets released beside them" % (len(violations), len(chosen)))
    return 0 if chosen else 1


if __name__ == "__main__":
    sys.exit(main())
