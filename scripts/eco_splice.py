#!/usr/bin/env python3
"""Puts the routed wiring of an ECO's changed nets into the patched DEF"""
import argparse
import json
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
