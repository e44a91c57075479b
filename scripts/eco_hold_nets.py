#!/usr/bin/env python3
"""Turns every net of a patched DEF but the changed ones into a special net"""
import argparse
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

    keep = set(routed) | set(released)
    regular, special = [], []
    try:
        for name, text in nets:
            if name in released:
                header, _ = def_nets.split_entry(text)
                regular.append("    " + " ".join(header) + " ;")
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

    net_start, net_end = def_nets.section(lines, "NETS")
    special_start, special_end = def_nets.section(lines, "SPECIALNETS")
    special_count = int(lines[special_start].split()[1]) + len(nets) - len(keep)
    out = []
    for index, line in enumerate(lines):
        if index == special_start:
            out.append("SPECIALNETS %d ;" % special_count)
        elif index == special_end:
            out.extend(special)
            out.append(line)
        elif index == net_start:
            out.append("NETS %d ;" % len(keep))
        elif net_start < index < net_end:
            continue
        elif index == net_end:
            out.extend(regular)
            out.append(line)
        else:
            out.append(line)
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print("eco_hold_nets: %d nets held as special nets, %d left to route, %d of them released" %
          (len(nets) - len(keep), len(keep), len(released)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
