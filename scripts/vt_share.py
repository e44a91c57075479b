#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a netlist."""
import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.S)
DECLARATION = ("input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def count(path):
    counts = {}
    others = {}
    unread = []
    for statement in statements(open(path).read()):
        words = statement.split()
        if words[0] == "endmodule":
            words = words[1:]
            if not words:
                continue
            statement = " ".join(words)
        if words[0] == "module" or words[0] in DECLARATION:
            continue
        match = INSTANCE.match(statement)
        if not match:
            unread.append(statement[:80])
            continue
        cell = match.group(1)
        flavour = FLAVOUR.search(cell)
        if flavour:
            counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
        else:
            others[cell] = others.get(cell, 0) + 1
    return counts, others, unread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share allowed, 0 to 1")
    args = parser.parse_args()

    counts, others, unread = count(args.netlist)
    if unread:
        for statement in unread[:10]:
            print(f"unread statement: {statement}")
        print(f"FAIL {args.netlist}: {len(unread)} statements not understood")
        return 2
    total = sum(counts.values())
    if not total:
        print(f"FAIL {args.netlist}: no standard cell found")
        return 2

    print(f"{args.netlist}: {total} standard cells")
    for flavour in ("L", "R", "SL", "SRAM"):
        if flavour in counts:
            print(f"  {NAMES[flavour]:5} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")
    for cell, number in sorted(others.items()):
        print(f"  other {number:7d}  {cell}")
    share = counts.get("SL", 0) / total
    if share > args.max:
        print(f"FAIL {args.netlist}: SLVT {100 * share:.1f}% of cells, over {100 * args.max:.0f}%")
        return 1
    print(f"PASS {args.netlist}: SLVT {100 * share:.1f}% of cells, at most {100 * args.max:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
