#!/usr/bin/env python3
"""Nets of a SPEF whose resistor network falls apart: a pin or a wire that the driver does not reach."""
import argparse
import re
import sys
from collections import defaultdict


class Unparsed(Exception):
    pass


def open_nets(text):
    names = {}
    head = text.split("*D_NET", 1)[0]
    in_map = False
    for line in head.splitlines():
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map and line.startswith("*") and not re.match(r"^\*\d+ ", line):
            in_map = False
        match = re.match(r"^\*(\d+) (\S+)$", line)
        if in_map and match:
            names["*" + match.group(1)] = match.group(2)

    found = []
    checked = 0
    blocks = re.findall(r"^\*D_NET (\S+) [^\n]*\n(.*?)^\*END", text, re.M | re.S)
    if not blocks:
        raise Unparsed("no *D_NET")
    for net, body in blocks:
        pins = re.findall(r"^\*[IP] (\S+) ([IOB])", body, re.M)
        if "*RES" not in body:
            if len(pins) > 1:
                found.append((names.get(net, net), "no resistors"))
            continue
        links = defaultdict(set)
        for line in body.split("*RES", 1)[1].splitlines()[1:]:
            words = line.split()
            if not words:
                continue
            if len(words) < 4 or not words[0].isdigit():
                raise Unparsed(f"resistor of {names.get(net, net)}: {line.strip()}")
            links[words[1]].add(words[2])
            links[words[2]].add(words[1])
        drivers = [pin for pin, direction in pins if direction == "O"] or [pin for pin, _ in pins]
        if not drivers:
            raise Unparsed(f"net {names.get(net, net)} has no pin")
        reached = {drivers[0]}
        pending = [drivers[0]]
        while pending:
            node = pending.pop()
            for other in links[node]:
                if other not in reached:
                    reached.add(other)
                    pending.append(other)
        lost = (set(links) | {pin for pin, _ in pins}) - reached
        checked += 1
        if lost:
            found.append((names.get(net, net), f"{len(lost)} of {len(set(links) | {pin for pin, _ in pins})} nodes "
                          f"apart from the driver, such as {sorted(lost)[0]}"))
    return checked, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    args = parser.parse_args()
    try:
        checked, found = open_nets(open(args.spef).read())
    except (OSError, UnicodeDecodeError, Unparsed) as error:
        print(f"spef_open_nets: cannot read {args.spef}: {error}")
        return 2
    for net, reason in found:
        print(f"FAIL {net}: {reason}")
    print(f"spef_open_nets: {checked} nets with resistors in {args.spef}, {len(found)} open")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
