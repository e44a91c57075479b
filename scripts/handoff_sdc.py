#!/usr/bin/env python3
"""Write a level's constraints for hand-off, with the port budgets' reference
registers resolved to the ones that sign-off used at one corner."""

import argparse
import re
import sys
import tkinter

# results as plain strings
tkinter.wantobjects = 0

# Commands written out as they are read
SDC_COMMANDS = [
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_groups", "set_propagated_clock", "set_case_analysis", "set_driving_cell",
    "set_input_transition", "set_load", "set_timing_derate", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing",
]
QUERIES = ["get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
           "all_inputs", "all_outputs", "all_clocks"]
MARK = "\x01"


def fail(message):
    print(f"FAIL handoff_sdc: {message}")
    sys.exit(1)


def reference_pins(effective):
    """{clock: pin} from sign-off's resolved constraints; one pin a clock"""
    found = {}
    pattern = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
    try:
        text = open(effective).read()
    except OSError as error:
        fail(f"cannot read {effective}: {error.strerror}")
    for line in text.splitlines():
        match = pattern.search(line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    if not found:
        fail(f"{effective} gives no reference pin")
    for clock, pins in found.items():
        if len(pins) != 1:
            fail(f"{effective} gives {clock} {len(pins)} reference pins: {sorted(pins)}")
    return {clock: pins.pop() for clock, pins in found.items()}


def commands(text):
    """(comment lines, command) in the order of the file"""
    tcl = tkinter.Tcl()
    comments = []
    pending = ""
    for line in text.splitlines():
        if not pending and (not line.strip() or line.lstrip().startswith("#")):
            comments.append(line)
            continue
        pending += line + "\n"
        if tcl.call("info", "complete", pending) == "1":
            yield comments, pending
            comments = []
            pending = ""
    if pending:
        fail("the last command is not complete")
    yield comments, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("constraints")
    parser.add_argument("--effective", required=True, help="sign-off's resolved constraints of this mode and corner")
    parser.add_argument("--title", required=True, help="first line of the written file")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    pins = reference_pins(args.effective)
    try:
        source_text = open(args.constraints).read()
    except OSError as error:
        fail(f"cannot read {args.constraints}: {error.strerror}")

    tcl = tkinter.Tcl()
    written = []
    clocks = []
    used = set()
    state = {"propagated": False}

    def query(name):
        def run(*words):
            return MARK + tcl.call("list", name, *words) + MARK
        return run

    def quote(word):
        if word.startswith(MARK) and word.endswith(MARK):
            return "[" + word.strip(MARK) + "]"
        if MARK in word:
            fail(f"an object query inside a list: {word!r}")
        return tcl.call("list", word) if word else "{}"

    def record(name):
        def run(*words):
            if name == "create_clock" and "-name" in words:
                clocks.append(words[words.index("-name") + 1])
            written.append(" ".join([name] + [quote(word) for word in words]))
            return ""
        return run

    # The helper that the project's constraints source picks the reference
    # register as they are read; here it is the one that sign-off picked.
    def at_mean_arrival(clock):
        if clock not in pins:
            fail(f"sign-off used no reference pin for {clock}")
        used.add(clock)
        if not state["propagated"]:
            written.append("set_propagated_clock " + quote(query("get_clocks")(" ".join(clocks))))
            state["propagated"] = True
        return tcl.call("list", "-clock", clock, "-reference_pin", query("get_pins")(pins[clock]))

    def source(*words):
        if len(words) != 1 or not words[0].endswith("sdc.tcl"):
            fail(f"unexpected source {' '.join(words)}")
        return ""

    for name in SDC_COMMANDS:
        tcl.createcommand(name, record(name))
    for name in QUERIES:
        tcl.createcommand(name, query(name))
    tcl.createcommand("at_mean_arrival", at_mean_arrival)
    tcl.createcommand("source", source)

    lines = [f"# {args.title}",
             f"# Written by scripts/handoff_sdc.py from {args.constraints}. The port budgets",
             "# count from these registers' clock pins, the ones that sign-off used:"]
    lines += [f"#   {clock}: {pin}" for clock, pin in sorted(pins.items())]
    carried = []
    gap = False
    first = True
    for comments, command in commands(source_text):
        if first:
            comments = comments[1:] if comments and comments[0].startswith("#") else comments
            first = False
        gap = gap or any(not line.strip() for line in comments)
        if any(line.strip() for line in comments):
            carried.append([line for line in comments if line.strip()])
        mark = len(written)
        reference = state["propagated"]
        if command is not None:
            try:
                tcl.eval(command)
            except tkinter.TclError as error:
                fail(f"{args.constraints}: {error} in: {command.strip()}")
        if len(written) == mark:
            continue
        if state["propagated"] and not reference:
            carried = [["# Clocks propagated through the built tree. The port budgets count",
                        "# from the reference registers named above."]]
        if gap or carried:
            lines.append("")
        gap = False
        for block in carried:
            lines += block
        carried = []
        lines += written[mark:]
    if set(pins) - used:
        fail(f"sign-off's reference pins for {sorted(set(pins) - used)} are not used here")

    # blank lines collapsed
    text = re.sub(r"\n{3,}", "\n\n", "\n".join(lines).strip() + "\n")
    with open(args.output, "w") as out:
        out.write(text)
    print(f"handoff_sdc: {args.output}, {len(written)} commands, reference pins of {', '.join(sorted(used))}")


if __name__ == "__main__":
    main()
