#!/usr/bin/env python3
"""Hold budgets of a partition, and the budget view that the top's hold repair reads."""
import argparse
import bisect
import re
import sys
from pathlib import Path

DELAY = re.compile(r"^\s*set_(input|output)_delay\s+(.*)$")
MINIMUM = re.compile(r"(?:^|\s)-min\s+(-?[0-9.]+)(?:\s|$)")
PORTS = re.compile(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]")
EARLY_DERATE = re.compile(r"^\s*set_timing_derate\s+-early\s+([0-9.]+)\s+-cell_delay\s*$")


class Unreadable(Exception):
    pass


def port_group(name):
    return re.sub(r"\[[0-9*]+\]$", "", name)


def read_budgets(path):
    """Minimum input and output delays of the partition's ports, by port group."""
    budgets = {"input": {}, "output": {}}
    try:
        text = Path(path).read_text()
    except OSError as problem:
        raise Unreadable(f"cannot read {path}: {problem}")
    for number, line in enumerate(text.splitlines(), 1):
        found = DELAY.match(line)
        if not found or "-min" not in found.group(2).split():
            continue
        value = MINIMUM.search(found.group(2))
        ports = PORTS.search(found.group(2))
        if not value or not ports:
            raise Unreadable(f"{path}:{number}: minimum delay not understood: {line.strip()}")
        for port in ports.group(1).strip("{}").split():
            group = port_group(port)
            if any(mark in group for mark in "*?[]"):
                raise Unreadable(f"{path}:{number}: port pattern {port} names no port group")
            budgets[found.group(1)][group] = float(value.group(1))
    if not budgets["input"] and not budgets["output"]:
        raise Unreadable(f"{path} sets no minimum delay on any port")
    return budgets


def read_early_derate(path):
    """The early derate of every cell delay in the top's constraints"""
    for line in Path(path).read_text().splitlines():
        found = EARLY_DERATE.match(line)
        if found:
            return float(found.group(1))
    raise Unreadable(f"{path} sets no early derate of all cell delays")


def read_insertion(path):
    points = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["slew"] and len(words) == 3:
            points.append((float(words[1]), float(words[2])))
    if len(points) < 2:
        raise Unreadable(f"{path} gives the clock insertion at fewer than two slews")
    return sorted(points)


def insertion_at(points, slew):
    slews = [point[0] for point in points]
    index = min(max(bisect.bisect_right(slews, slew), 1), len(points) - 1)
    (slew0, time0), (slew1, time1) = points[index - 1], points[index]
    return time0 + (time1 - time0) * (slew - slew0) / (slew1 - slew0)


def numbers(text):
    return [float(item) for item in text.replace('"', "").replace("\\", "").split(",") if item.strip()]


def read_templates(lines):
    templates = {}
    name = None
    for line in lines:
        found = re.match(r"\s*lu_table_template\s*\(\s*(\S+?)\s*\)", line)
        if found:
            name = found.group(1)
            templates[name] = {}
            continue
        if name is None:
            continue
        found = re.match(r"\s*(variable_[12])\s*:\s*(\w+)", line)
        if found:
            templates[name][found.group(1)] = found.group(2)
        found = re.match(r"\s*(index_[12])\s*\(\s*\"([^\"]*)\"\s*\)", line)
        if found:
            templates[name][found.group(1)] = numbers(found.group(2))
        if re.match(r"\s*}", line):
            name = None
    return templates


def table_values(template, clock_variable, points, budget, scale=1.0):
    """A table of the template's shape whose every entry is the insertion at its clock slew plus the budget."""
    if template.get("variable_1") != clock_variable or "index_1" not in template:
        raise Unreadable(f"table without {clock_variable} as its first variable")
    columns = len(template.get("index_2", [0]))
    rows = []
    for slew in template["index_1"]:
        value = (insertion_at(points, slew) + budget) * scale
        rows.append('"' + ",".join([f"{value:.2f}"] * columns) + '"')
    return " values(" + ",\\\n ".join(rows) + ");"


def write_view(args):
    budgets = read_budgets(args.sdc)
    points = read_insertion(args.insertion)
    # The top derates the early clock to output of the view like any cell
    # delay, so it is written that much longer, to reach the budget after
    # the derate. Hold checks are not derated.
    stretch = 1.0 / read_early_derate(args.top_sdc)
    lines = Path(args.view).read_text().splitlines()
    templates = read_templates(lines)
    out = []
    pin = None
    timing_type = None
    table = None
    skipping = False
    changed = {"input": set(), "output": set()}
    library = None
    for line in lines:
        if skipping:
            if line.rstrip().endswith(");"):
                skipping = False
            continue
        found = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", line)
        if found and library is None:
            library = found.group(1)
            line = line.replace(library, f"{library}_budget", 1)
        found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\s*\(\s*\)", line):
            timing_type = None
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found:
            timing_type = found.group(1)
        found = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\S+?)\s*\)", line)
        if found:
            table = (found.group(1), found.group(2))
        kind = None
        if pin is not None and table is not None and re.match(r"\s*values\s*\(", line):
            group = port_group(pin)
            if timing_type == "hold_rising" and table[0].endswith("constraint") and group in budgets["input"]:
                kind, budget, variable, scale = "input", budgets["input"][group], "related_pin_transition", 1.0
            elif timing_type == "rising_edge" and table[0].startswith("cell") and group in budgets["output"]:
                # The output's budget is its minimum output delay with the sign turned.
                kind, budget, variable, scale = "output", -budgets["output"][group], "input_net_transition", stretch
        if kind:
            if table[1] not in templates:
                raise Unreadable(f"{args.view}: pin {pin} uses the unknown template {table[1]}")
            try:
                out.append(table_values(templates[table[1]], variable, points, budget, scale))
            except Unreadable as problem:
                raise Unreadable(f"{args.view}: pin {pin}, {table[0]}: {problem}")
            changed[kind].add(pin)
            skipping = not line.rstrip().endswith(");")
            table = None
            continue
        out.append(line)
    if library is None:
        raise Unreadable(f"{args.view} names no library")
    for kind in ("input", "output"):
        groups = {port_group(pin) for pin in changed[kind]}
        missing = sorted(set(budgets[kind]) - groups)
        if missing:
            raise Unreadable(f"{args.view}: no {kind} arcs for the budgets of {', '.join(missing)}")
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{args.out}: {len(changed['input'])} inputs and {len(changed['output'])} outputs at their budgets, "
          f"insertion {insertion_at(points, 0):.1f} ps at a sharp clock")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="the partition's view at one corner")
    parser.add_argument("--insertion", required=True, help="mean clock insertion at its registers by clock slew")
    parser.add_argument("--sdc", required=True, help="the partition's constraints, with the hold budgets")
    parser.add_argument("--top-sdc", required=True, help="the top's constraints, with their derates")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    try:
        return write_view(args)
    except (OSError, Unreadable) as problem:
        print(f"FAIL budget view: {problem}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
