#!/usr/bin/env python3
"""Spare gates of a routed DEF whose pins the wires above leave too few M2 access points"""
import argparse
import itertools
import re
import sys

import def_nets


def m2_tracks(lines):
    found = set()
    for line in lines:
        match = re.match(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M2 ;", line.strip())
        if match:
            start, count, step = (int(value) for value in match.groups())
            found.update(start + step * index for index in range(count))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=int, default=45,
                        help="clearance along the track on each side of an access point, nm")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        lines = def_nets.read_lines(args.def_file)
        macros = def_nets.lef_macros(args.lef)
        placed = def_nets.components(lines)
        widths = def_nets.lef_widths(args.tech_lef)
        rules = def_nets.rule_widths(lines)
        vias = dict(def_nets.lef_via_rects(args.tech_lef), **def_nets.def_via_rects(lines))
        tracks = m2_tracks(lines)
        nets = def_nets.entries(lines, "NETS")
    except (OSError, def_nets.Unparsed) as error:
        print("spare_access: %s" % error)
        return 2
    if not tracks:
        print("spare_access: no M2 tracks in %s" % args.def_file)
        return 2

    # signal pins of the spare gates, tie cells left out
    pins = {}
    for name, (master, x, y, orient) in placed.items():
        if not name.startswith("spare_g") or master.startswith("TIE"):
            continue
        macro = macros.get(master)
        if macro is None:
            print("spare_access: no LEF macro %s" % master)
            return 2
        for pin, rects in macro["pins"].items():
            if pin in ("VDD", "VSS"):
                continue
            pins[(name, pin)] = [def_nets.placed_rect(macro["size"], orient, x, y, rect[1:])
                                 for rect in rects if rect[0] == "M1"]

    # M2 rectangles of every net but the spare groups' tie nets, whose
    # wires the ECO routes again, in buckets of a cell row
    row = 270
    buckets = {}
    for name, text in nets:
        if re.match(r"spare_g\d+_low$", name):
            continue
        header, statements = def_nets.split_entry(text)
        try:
            shapes = def_nets.shapes(name, header, statements, widths, rules)
            rects = [rect for shape in shapes for rect in def_nets.statement_rects(shape, vias)]
        except def_nets.Unparsed as error:
            print("spare_access: %s" % error)
            return 2
        for layer, x0, y0, x1, y1 in rects:
            if layer != "M2":
                continue
            for bucket in range(y0 // row, y1 // row + 1):
                buckets.setdefault(bucket, []).append((x0, y0, x1, y1))

    # A pin needs a free M2 track over it. Two pins left with one and the
    # same track can't both take it, since their wires would end too close.
    half = widths["M2"] // 2
    free = {}
    for (name, pin), rects in pins.items():
        points = set()
        for x0, y0, x1, y1 in rects:
            middle = (x0 + x1) // 2
            for track in tracks:
                if track - half < y0 or track + half > y1:
                    continue
                box = (middle - args.reach, track - half, middle + args.reach, track + half)
                if not any(b[0] < box[2] and b[2] > box[0] and b[1] < box[3] and b[3] > box[1]
                           for b in buckets.get(track // row, [])):
                    points.add(track)
        free.setdefault(name, {})[pin] = points

    crowded = []
    for name in sorted(free):
        for (first, first_points), (second, second_points) in itertools.combinations(sorted(free[name].items()), 2):
            if not first_points or not second_points or len(first_points | second_points) < 2:
                crowded.append("%s %s %s" % (name, first, second))
                break
    with open(args.output, "w") as handle:
        for line in crowded:
            handle.write(line + "\n")
    print("spare_access: %d spare gates read, %d with crowded pins" % (len(free), len(crowded)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
