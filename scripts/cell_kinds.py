#!/usr/bin/env python3
"""Cells of a level by kind, from the instance names in its final DEF."""
import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

# Kinds in the order of the table. Cells of the last four are not placed
# logic and stay out of its total.
KINDS = [
    "logic",
    "logic rebuilt by repair",
    "port buffers",
    "scan buffers",
    "clock buffers and inverters",
    "clock gates",
    "channel repeaters",
    "slew and load buffers",
    "timing buffers",
    "hold buffers",
    "SRAM hold buffers",
    "spare cells",
    "ties",
    "taps and end caps",
    "macros",
    "fill",
]
OUTSIDE_TOTAL = {"ties", "taps and end caps", "macros", "fill"}

# Rules, first match wins: kind, name pattern, master pattern, the step that
# gives the name. A cell that no rule takes stops the count.
RULES = [
    ("fill", None, r"^FILLER", "filler_placement"),
    ("taps and end caps", r"^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_", r"^TAPCELL", "tapcell, taps and end caps"),
    ("macros", None, None, "a master outside the kit's cells: partitions, SRAMs"),
    ("spare cells", r"^spare_", None, "spare cells of global placement, with their ties"),
    ("ties", None, r"^TIE(HI|LO)", "synthesis, repair_tie_fanout, ties of SRAM inputs"),
    ("port buffers", r"^(input|output)\d+$", r"^(BUF|HB)", "buffer_ports, some resized to delay cells by hold repair"),
    ("port buffers", r"^\w+_input\d+$", r"^BUF", "clock stage, an input that meets logic"),
    ("port buffers", r"^\w+_output$", r"^BUF", "clock stage, an output behind a register or gate"),
    ("scan buffers", r"^scan_enable_buffer_\d+_\d+$", r"^BUF", "scan enable tree"),
    ("scan buffers", r"^scan_out_buffer_\d+$", r"^(BUF|HB)", "scan chain stitching, some resized to delay cells by hold repair"),
    ("clock buffers and inverters", r"^clk(buf|inv|load)_?\w*$", None, "clock_tree_synthesis"),
    ("clock buffers and inverters", r"^sram_clock_(branch|tap)\d+$", r"^BUF", "SRAM clock branch"),
    ("clock buffers and inverters", r"^\w+_clock\d+$", r"^BUF", "SRAM clock buffer in its strip"),
    ("clock gates", None, r"^ICG", "clock gate wrappers in the RTL"),
    ("channel repeaters", r"^(max_length|wire)\d+$", r"^(BUF|HB)", "repair_design, long wires, some resized to delay cells by hold repair"),
    ("slew and load buffers", r"^(load_slew|max_cap|fanout)\d+$", r"^(BUF|INV|CKINV)", "repair_design, slew, load and fanout"),
    ("timing buffers", r"^(rebuffer|split)\d+$", r"^(BUF|INV|CKINV|HB)", "timing-driven placement and repair_timing, some resized to delay cells by hold repair"),
    ("logic rebuilt by repair", r"^remap\d+$", None, "repair_timing, logic rebuilt"),
    ("hold buffers", r"^hold\d+$", r"^(BUF|DLY|HB)", "repair_timing -hold"),
    ("SRAM hold buffers", r"^sram_hold\d+$", r"^(BUF|HB)", "clock stage, SRAM input hold rounds, some resized to delay cells"),
    ("logic", r"^_\d+_$", None, "synthesis, unnamed cells"),
    ("logic", r"\$_", None, "synthesis, registers under their RTL names"),
    ("logic", r"^u_\w+(\.\w+)+$", None, "kit cells instanced in the RTL"),
]
RULES = [(kind, name and re.compile(name), master and re.compile(master), origin)
         for kind, name, master, origin in RULES]

# Cells that repair or placement put in carry SOURCE TIMING or DIST, so a
# cell named like logic but carrying either is a repair's and is refused.
INSERTED_SOURCES = {"TIMING", "DIST"}


def components(path):
    """Yields (name, master, source) of each component of a DEF."""
    declared = None
    found = 0
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                if statement.strip():
                    raise ValueError(f"unfinished component: {statement.strip()[:80]}")
                if found != declared:
                    raise ValueError(f"{found} components read, {declared} declared")
                return
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                raise ValueError(f"component not understood: {' '.join(words)[:80]}")
            source = None
            if "SOURCE" in words:
                source = words[words.index("SOURCE") + 1]
            found += 1
            yield words[1], words[2], source
    if declared is None:
        raise ValueError("no COMPONENTS section")
    raise ValueError("COMPONENTS section not ended")


def classify(name, master, source):
    for kind, name_rule, master_rule, origin in RULES:
        if kind == "macros":
            if not STANDARD_CELL.search(master):
                return kind, origin
            continue
        if name_rule and not name_rule.search(name):
            continue
        if master_rule and not master_rule.search(master):
            continue
        if kind == "logic" and source in INSERTED_SOURCES:
            continue
        return kind, origin
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--rules", action="store_true", help="list the rules of each kind as well")
    args = parser.parse_args()

    counts = {kind: 0 for kind in KINDS}
    origins = {}
    unknown = []
    try:
        for name, master, source in components(args.def_file):
            kind, origin = classify(name, master, source)
            if kind is None:
                unknown.append(f"{name} ({master}, SOURCE {source})")
                continue
            counts[kind] += 1
            origins.setdefault(kind, {}).setdefault(origin, 0)
            origins[kind][origin] += 1
    except (OSError, UnicodeDecodeError, ValueError) as error:
        print(f"FAIL {args.def_file}: {error}")
        print("cell_kinds: could not run")
        return 2

    placed = sum(counts[kind] for kind in KINDS if kind not in OUTSIDE_TOTAL)
    print(f"{args.def_file}")
    print(f"{'kind':30} {'cells':>8} {'share':>7}")
    for kind in KINDS:
        share = f"{100.0 * counts[kind] / placed:6.1f}%" if kind not in OUTSIDE_TOTAL and placed else ""
        print(f"{kind:30} {counts[kind]:8d} {share:>7}")
        if args.rules:
            for origin, number in sorted(origins.get(kind, {}).items()):
                print(f"    {origin:58} {number:8d}")
        if kind == "spare cells":
            print(f"{'placed cells':30} {placed:8d}")
    print(f"{'placed cells and ties':30} {placed + counts['ties']:8d}")

    if unknown:
        for entry in unknown[:20]:
            print(f"unknown cell: {entry}")
        print(f"FAIL {args.def_file}: {len(unknown)} cells match no rule")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
