#!/usr/bin/env python3
"""A handed-over SDC must read on its own: SDC commands only, no other file,
and every object it names in the handed-over netlist or the cell libraries."""

import argparse
import gzip
import re
import sys
import tkinter

# results as plain strings
tkinter.wantobjects = 0

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_groups", "set_propagated_clock", "set_case_analysis", "set_driving_cell",
    "set_input_transition", "set_load", "set_timing_derate", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_units", "current_design",
}
# the Tcl that the SDC standard allows beside them
TCL_COMMANDS = {"set", "list", "expr"}
MARK = "\x01"


class Fault(Exception):
    pass


def pattern(text):
    """an SDC name pattern: * and ? are wild, brackets are part of the name"""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in text) + r"\Z")


def read_netlist(path, top):
    """ports, {instance: cell} and {cell: pins used} of one flat module"""
    opener = gzip.open if path.endswith(".gz") else open
    try:
        text = opener(path, "rt").read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise Fault(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise Fault(f"{path}: module {top} has no endmodule")
    body = text[start.end():end]
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if width:
                high, low = (int(x) for x in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    instances = {}
    pins = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, connections in statement.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        instances[name.lstrip("\\")] = cell
        pins.setdefault(cell, set()).update(re.findall(r"\.(\w+)\s*\(", connections))
    if not ports or not instances:
        raise Fault(f"{path}: no ports or no instances read in module {top}")
    return ports, instances, pins


def read_library_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                for line in handle:
                    match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                    if match:
                        cells.add(match.group(1))
        except OSError as error:
            raise Fault(f"cannot read {path}: {error.strerror}")
    return cells


def check(sdc, ports, instances, pins, library_cells):
    tcl = tkinter.Tcl()
    faults = []
    clocks = set()
    counts = {"commands": 0}

    # Nothing outside the SDC standard: every Tcl command but three goes.
    for name in tcl.call("info", "commands").split():
        if name not in TCL_COMMANDS and name not in ("rename", "if"):
            tcl.call("rename", name, "")
    tcl.call("rename", "if", "")
    tcl.call("rename", "rename", "")

    def split_list(word):
        return list(tcl.splitlist(word))

    def query(kind):
        def run(*words):
            options = [w for w in words if w.startswith("-")]
            if options and kind != "get_lib_cells":
                faults.append(f"{kind} {' '.join(options)}: options are not checked")
            for name in [n for w in words if not w.startswith("-") for n in split_list(w)]:
                regex = pattern(name)
                if kind == "get_ports":
                    hit = any(regex.match(port) for port in ports)
                elif kind == "get_cells":
                    hit = any(regex.match(inst) for inst in instances)
                elif kind == "get_pins":
                    if "/" not in name:
                        hit = False
                    else:
                        inst_name, pin_name = name.rsplit("/", 1)
                        inst_regex = pattern(inst_name)
                        pin_regex = pattern(pin_name)
                        hit = any(inst_regex.match(inst) and any(pin_regex.match(p) for p in pins[cell])
                                  for inst, cell in instances.items())
                elif kind == "get_clocks":
                    hit = any(regex.match(clock) for clock in clocks)
                elif kind == "get_lib_cells":
                    cell = name.split("/")[-1]
                    hit = any(pattern(cell).match(c) for c in library_cells | set(pins))
                else:
                    hit = False
                if not hit:
                    faults.append(f"{kind} {name}: no such object")
            return MARK + kind + MARK
        return run

    def flat(*words):
        return MARK + "collection" + MARK

    def command(name):
        def run(*words):
            counts["commands"] += 1
            if name in ("create_clock", "create_generated_clock") and "-name" in words:
                clocks.add(words[words.index("-name") + 1])
            if "-lib_cell" in words:
                cell = words[words.index("-lib_cell") + 1].split("/")[-1]
                if cell not in library_cells | set(pins):
                    faults.append(f"{name} -lib_cell {cell}: no such library cell")
            return ""
        return run

    for name in SDC_COMMANDS:
        tcl.createcommand(name, command(name))
    for name in ("get_ports", "get_pins", "get_cells", "get_clocks", "get_lib_cells"):
        tcl.createcommand(name, query(name))
    for name in ("all_inputs", "all_outputs", "all_clocks"):
        tcl.createcommand(name, flat)

    try:
        text = open(sdc).read()
    except OSError as error:
        raise Fault(f"cannot read {sdc}: {error.strerror}")
    try:
        tcl.eval(text)
    except tkinter.TclError as error:
        raise Fault(f"{sdc} does not read as plain SDC: {error}")
    if not counts["commands"] or not clocks:
        raise Fault(f"{sdc} creates no clock")
    return faults, counts["commands"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="*", default=[], help="libraries whose cells the SDC may name")
    args = parser.parse_args()
    try:
        ports, instances, pins = read_netlist(args.netlist, args.top)
        library_cells = read_library_cells(args.liberty)
        failed = 0
        for sdc in args.sdc:
            faults, commands = check(sdc, ports, instances, pins, library_cells)
            for fault in faults:
                print(f"FAIL {sdc}: {fault}")
            failed += bool(faults)
            if not faults:
                print(f"check_handoff_sdc: {sdc}: {commands} commands, every object in {args.netlist}")
    except Fault as fault:
        print(f"FAIL check_handoff_sdc: {fault}")
        sys.exit(2)
    if failed:
        print(f"check_handoff_sdc: {failed} of {len(args.sdc)} files failed")
        sys.exit(1)


if __name__ == "__main__":
    main()
