#!/usr/bin/env python3
"""Wiring of an ECO's DEF against its base: unchanged nets and masks changed"""
import argparse
import collections
import re
import sys

import def_nets
from eco_hold_nets import read_changed

MASKS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]


def layer_shapes(name, text, widths, rules, via_layers):
    header, statements = def_nets.split_entry(text)
    found = collections.Counter()
    for shape in def_nets.shapes(name, header, statements, widths, rules):
        if shape[0] == "rect":
            found[(shape[1],) + shape[1:]] += 1
        else:
            _, _, via, x, y = shape
            if via not in via_layers:
                raise def_nets.Unparsed("net %s: via %s is defined nowhere" % (name, via))
            for layer in via_layers[via]:
                found[(layer, via, x, y)] += 1
    return found


def placements(lines):
    cells = {}
    for name, text in def_nets.entries(lines, "COMPONENTS"):
        joined = " ".join(text)
        tokens = joined.split()
        match = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", joined)
        cells[name] = (tokens[2], match.groups() if match else None)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("nets")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--release", help="held nets that were routed again")
    args = parser.parse_args()

    try:
        base_lines = def_nets.read_lines(args.base)
        final_lines = def_nets.read_lines(args.final)
        routed, removed = read_changed(args.nets)
        released = read_changed(args.release)[0] if args.release else []
        base = dict(def_nets.entries(base_lines, "NETS"))
        final = dict(def_nets.entries(final_lines, "NETS"))
        widths = def_nets.lef_widths(args.tech_lef)
        via_layers = def_nets.lef_via_layers(args.tech_lef)
        base_vias = dict(via_layers, **def_nets.def_via_layers(base_lines))
        final_vias = dict(via_layers, **def_nets.def_via_layers(final_lines))
        base_rules = def_nets.rule_widths(base_lines)
        final_rules = def_nets.rule_widths(final_lines)
        base_cells = placements(base_lines)
        final_cells = placements(final_lines)
    except (OSError, def_nets.Unparsed) as error:
        print("eco_wiring: %s" % error)
        return 2

    failures = []

    # supply grid and pins, as the base wrote them
    for name in ("SPECIALNETS", "PINS"):
        base_bounds = def_nets.section(base_lines, name)
        final_bounds = def_nets.section(final_lines, name)
        if base_bounds is None or final_bounds is None:
            print("eco_wiring: no %s section" % name)
            return 2
        if base_lines[base_bounds[0]:base_bounds[1] + 1] != final_lines[final_bounds[0]:final_bounds[1] + 1]:
            failures.append("%s differ from the base" % name)

    changed = set(routed) | set(removed) | set(released)
    held = 0
    for name, text in base.items():
        if name in changed:
            continue
        if name not in final:
            failures.append("net %s is missing" % name)
        elif final[name] != text:
            failures.append("net %s moved" % name)
        else:
            held += 1
    for name in final:
        if name not in base and name not in changed:
            failures.append("net %s is new but not among the changed nets" % name)
    for name in removed:
        if name in final:
            failures.append("net %s was to be removed and is still there" % name)
    for name in routed + released:
        if name not in final:
            failures.append("net %s was to be routed and is missing" % name)

    # masks: the shapes of the changed nets, layer by layer
    before = collections.Counter()
    after = collections.Counter()
    try:
        for name in changed:
            if name in base:
                before.update(layer_shapes(name, base[name], widths, base_rules, base_vias))
            if name in final:
                after.update(layer_shapes(name, final[name], widths, final_rules, final_vias))
    except def_nets.Unparsed as error:
        print("eco_wiring: %s" % error)
        return 2
    taken = collections.Counter(key[0] for key in (before - after).elements())
    added = collections.Counter(key[0] for key in (after - before).elements())
    layers = MASKS + sorted(layer for layer in set(taken) | set(added) if layer not in MASKS)

    added_cells = sorted(set(final_cells) - set(base_cells))
    removed_cells = sorted(set(base_cells) - set(final_cells))
    moved_cells = [name for name in base_cells if name in final_cells and base_cells[name] != final_cells[name]]

    print("nets held exactly: %d; changed and routed again: %d; removed: %d" % (held, len(routed), len(removed)))
    print("held nets released beside blocked pins: %d%s" % (len(released), "".join(" " + name for name in released)))
    print("cells, fill included: %d added, %d removed, %d moved or resized" %
          (len(added_cells), len(removed_cells), len(moved_cells)))
    print("%-5s %14s %12s  %s" % ("layer", "shapes taken", "shapes added", "mask"))
    changed_layers = []
    for layer in layers:
        state = "changed" if taken[layer] or added[layer] else "held"
        if state == "changed":
            changed_layers.append(layer)
        print("%-5s %14d %12d  %s" % (layer, taken[layer], added[layer], state))
    for failure in failures[:50]:
        print("FAIL %s" % failure)
    if len(failures) > 50:
        print("FAIL and %d more" % (len(failures) - 50))
    print("masks changed: %s" % (" ".join(changed_layers) or "none"))
    print("masks held: %s" % " ".join(layer for layer in layers if layer not in changed_layers))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
