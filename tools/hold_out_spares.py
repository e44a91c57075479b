#!/usr/bin/env python3
"""Copy of a layout netlist for eqcheck without the free spare flops.

With the bank's free spare flops in the netlist, eqcheck 0.14 found no
relation between the registers of the ECO's netlist and the patched RTL
and ended INCONCLUSIVE, and without them it proved the same netlist equal.
A free spare flop has its D pin on a tie cell and drives scan inputs
alone, which the job holds out with the scan enable at 0, so it is taken
out and the scan inputs it drove read 0."""
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: hold_out_spares.py NETLIST COPY")
    source, target = sys.argv[1:]
    text = open(source).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        cells[match.group(2)] = (match.group(1), dict(PIN.findall(match.group(3))), match)
    drivers = {}
    loads = {}
    for name, (cell, pins, _) in cells.items():
        for pin, net in pins.items():
            net = net.strip()
            if pin in ("Y", "QN", "H", "L"):
                drivers[net] = cell
            else:
                loads.setdefault(net, []).append(pin)

    free = []
    for name, (cell, pins, match) in cells.items():
        if not name.startswith("spare_ff"):
            continue
        d = pins.get("D", "").strip()
        qn = pins.get("QN", "").strip()
        if not drivers.get(d, "").startswith("TIE"):
            continue
        if any(pin != "SI" for pin in loads.get(qn, [])):
            sys.exit(f"{source}: the free spare flop {name} drives more than scan inputs")
        free.append((name, qn, match))

    for name, qn, match in sorted(free, key=lambda item: -item[2].start()):
        text = text[:match.start()] + text[match.end():]
    for name, qn, match in free:
        text = re.sub(r"\.SI\(\s*" + re.escape(qn) + r"\s*\)", ".SI(1'b0)", text)
    open(target, "w").write(text)
    print(f"hold_out_spares: {len(free)} free spare flops taken out")


if __name__ == "__main__":
    main()
