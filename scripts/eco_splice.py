#!/usr/bin/env python3
"""Puts the routed wiring of an ECO's changed nets into the patched DEF"""
import argparse
import json
import re
import sys

import def_nets
from eco_hold_nets import read_changed


def compose(entry, statements):
    """The patched entry's connections with the given wiring"""
    header = [line for line in entry if not line.lstrip().startswith(("+ ROUTED", "NEW "))]
    header[-1] = header[-1].rstrip()
    if header[-1].endswith(";"):
        header[-1] = header[-1][:-1].rstrip()
    lines = list(header)
    for index, statement in enumerate(statements):
        lines.append("      %s %s" % ("+ ROUTED" if index == 0 else "NEW", " ".join(statement)))
    lines[-1] += " ;"
    return lines


def ends(statement):
    """First and last point of a wiring statement, as (x, y)"""
    points = []
    x = y = None
    index = 1
    while index < len(statement):
        if statement[index] == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            if len(values) < 2:
                raise def_nets.Unparsed("point %s" % " ".join(statement))
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            points.append((x, y))
            if statement[close + 1:close + 2] == ["RECT"]:
                break
            index = close + 1
        else:
            index += 1
    if not points:
        raise def_nets.Unparsed("statement without a point: %s" % " ".join(statement))
    return points[0], points[-1]


def reverse(statement):
    """A two-point segment drawn from its other end"""
    first, last = ends(statement)
    return [statement[0], "(", str(last[0]), str(last[1]), ")", "(", str(first[0]), str(first[1]), ")"]


# A path of the DEF joins the wires drawn before it only where it starts on
# one of their points on its own layer, and a via on a point of either of
# its layers. The router starts the branch that reaches a kept net's tap
# inside the tap's wire, which is no point of the kept wiring, so the branch
# was read as a piece of its own and extraction left it open. The branch's
# statements are therefore ordered from a point of the kept wiring outwards,
# a segment drawn backwards where only its end touches.
def layers_of(statement):
    match = re.match(r"^VIA(\d)(\d)", statement[-1])
    if match and statement[-2] == ")":
        return [statement[0], "M%s" % match.group(2)]
    return [statement[0]]


def touches(statement, known, point):
    return any((layer,) + point in known for layer in layers_of(statement))


def joined(kept, routed):
    known = set()
    for statement in kept:
        for point in ends(statement):
            known.update((layer,) + point for layer in layers_of(statement))
    pending = list(routed)
    ordered = []
    while pending:
        for index, statement in enumerate(pending):
            first, last = ends(statement)
            if touches(statement, known, first):
                ordered.append(statement)
                break
            if last != first and len(statement) == 9 and touches(statement, known, last):
                ordered.append(reverse(statement))
                break
        else:
            return None
        for point in ends(ordered[-1]):
            known.update((layer,) + point for layer in layers_of(ordered[-1]))
        del pending[index]
    return ordered


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("--release", help="held nets that were routed again")
    parser.add_argument("--kept", help="JSON of the base wiring that changed nets keep")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        patched = def_nets.read_lines(args.patched)
        routed_lines = def_nets.read_lines(args.routed)
        names, _ = read_changed(args.nets)
        if args.release:
            names += read_changed(args.release)[0]
        kept = {}
        if args.kept:
            with open(args.kept) as handle:
                kept = json.load(handle)
        patched_nets = def_nets.entries(patched, "NETS")
        routed_nets = dict(def_nets.entries(routed_lines, "NETS"))
        routed_vias = dict(def_nets.entries(routed_lines, "VIAS")) if def_nets.section(routed_lines, "VIAS") else {}
        patched_vias = dict(def_nets.entries(patched, "VIAS")) if def_nets.section(patched, "VIAS") else {}
    except (OSError, def_nets.Unparsed) as error:
        print("eco_splice: %s" % error)
        return 2

    changed = set(names)
    failures = []
    new_vias = []
    replaced = {}
    for name, text in patched_nets:
        if name not in changed:
            continue
        header, _ = def_nets.split_entry(text)
        statements = []
        if name in kept:
            statements = [statement.split() for statement in kept[name]["statements"]]
            if not kept[name]["taps"]:
                replaced[name] = compose(text, statements)
                continue
            expected = sorted(["PIN %s" % tap for tap in kept[name]["taps"]] + kept[name]["gained"])
        else:
            expected = def_nets.connections(header)
        if name not in routed_nets:
            failures.append("net %s is not among the routed nets" % name)
            continue
        routed_header, routed_statements = def_nets.split_entry(routed_nets[name])
        if def_nets.connections(routed_header) != expected:
            failures.append("net %s connects otherwise after routing" % name)
        if len(expected) > 1 and not routed_statements:
            failures.append("net %s was not routed" % name)
        for statement in routed_statements:
            via = statement[-1]
            if via in routed_vias and via not in patched_vias and via not in new_vias:
                new_vias.append(via)
        if statements:
            branch = joined(statements, routed_statements)
            if branch is None:
                failures.append("net %s: its new wiring meets no point of its kept wiring" % name)
                continue
            routed_statements = branch
        replaced[name] = compose(text, statements + routed_statements)
    if failures:
        for failure in failures:
            print("FAIL %s" % failure)
        return 1

    out = []
    via_bounds = def_nets.section(patched, "VIAS")
    net_start, net_end = def_nets.section(patched, "NETS")
    current = None
    for index, line in enumerate(patched):
        if via_bounds and index == via_bounds[0]:
            out.append("VIAS %d ;" % (len(patched_vias) + len(new_vias)))
            continue
        if via_bounds and index == via_bounds[1]:
            for via in new_vias:
                out.extend(routed_vias[via])
        if net_start < index < net_end:
            if line.startswith("    - "):
                current = line.split()[1]
                if current in replaced:
                    out.extend(replaced[current])
            if current in replaced:
                continue
        out.append(line)
    if new_vias and not via_bounds:
        print("eco_splice: the patched DEF has no VIAS section for %s" % " ".join(new_vias))
        return 2
    with open(args.output, "w") as handle:
        handle.write("\n".join(out))
    print("eco_splice: %d nets spliced, %d vias added" % (len(replaced), len(new_vias)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
