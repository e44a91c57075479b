#!/usr/bin/env python3
"""Spare flops added to a synthesized netlist, each on the gated clock of a named register, with D tied low."""
import argparse
import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_R"
TIE_LOW = "TIELOx1_ASAP7_75t_R"


class Refused(Exception):
    pass


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def read_leaves(path):
    leaves = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) != 2 or not words[1].isdigit():
                raise Refused(f"{path}:{number}: expected a register and a count")
            leaves.append((words[0], int(words[1])))
    if not leaves:
        raise Refused(f"{path}: no leaves")
    return leaves


def clock_of(netlist, register):
    pattern = re.compile(r"^\s*(\w+)\s+" + re.escape(escaped(register)) + r"\s*\((.*?)\);", re.M | re.S)
    found = pattern.search(netlist)
    if not found:
        raise Refused(f"no register {register} in the netlist")
    clock = re.search(r"\.CLK\(\s*([^)\s]+(?: )?)\s*\)", found.group(2))
    if not clock:
        raise Refused(f"register {register} has no clock pin")
    net = clock.group(1).strip()
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("leaves", help="lines of a register name and a flop count")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        netlist = open(args.netlist).read()
        leaves = read_leaves(args.leaves)
        if netlist.count("\nendmodule") != 1:
            raise Refused(f"{args.netlist} must hold one module")
        if re.search(r"\bspare_ff\d", netlist):
            raise Refused(f"{args.netlist} has spare flops already")
        wires = []
        cells = []
        index = 0
        for register, count in leaves:
            clock = clock_of(netlist, register)
            # a flop on a net that no clock gate drives would clock at idle
            driver = re.search(r"\.GCLK\(\s*" + re.escape(clock) + r"\s*\)", netlist)
            if not driver:
                raise Refused(f"the clock {clock} of {register} comes from no clock gate")
            for _ in range(count):
                index += 1
                name = f"spare_ff{index:02d}"
                wires += [f"  wire {name}_low;", f"  wire {name}_qn;"]
                cells += [f"  {FLOP} {name} (", f"    .QN({name}_qn),", f"    .CLK({clock}),",
                          f"    .D({name}_low)", "  );",
                          f"  {TIE_LOW} {name}_tiel (", f"    .L({name}_low)", "  );"]
    except (Refused, OSError) as error:
        print(f"spare flops: {error}", file=sys.stderr)
        return 1
    head, tail = netlist.rsplit("\nendmodule", 1)
    first_wire = re.search(r"^\s*wire\b", head, re.M)
    if not first_wire:
        print(f"spare flops: {args.netlist} declares no wire", file=sys.stderr)
        return 1
    at = first_wire.start()
    text = head[:at] + "\n".join(wires) + "\n" + head[at:] + "\n" + "\n".join(cells) + "\nendmodule" + tail
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"spare flops: {index} added to {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
