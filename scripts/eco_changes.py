#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized and moved, against the base
layout, with the resized ones counted by the register cone they sit in."""

import argparse
import re
import sys

# not placed logic: fill, taps and end caps
OUTSIDE = re.compile(r"^(FILLER|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}


class Fault(Exception):
    pass


def read_components(path):
    """{instance: (master, placement)} of a DEF"""
    found = {}
    inside = False
    pending = ""
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            pending += line
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", pending, re.S)
            if not match:
                raise Fault(f"{path}: unparsed component: {pending.strip()}")
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
            name = match.group(1).replace("\\", "")
            found[name] = (match.group(2), place.group(2, 3, 4) if place else None)
            pending = ""
    if not found:
        raise Fault(f"{path} has no COMPONENTS")
    return found


def read_netlist(path):
    """{instance: (cell, {pin: net})} of a flat netlist"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        instances[name.lstrip("\\")] = (cell, {pin: net.strip().lstrip("\\") for pin, net in pins.items()})
    if not instances:
        raise Fault(f"{path} has no instances")
    return instances


def cone(register, instances, drivers):
    """gates of the register's next-state cone, back to registers, ports and macros"""
    if register not in instances:
        raise Fault(f"no register {register} in the netlist")
    found = set()
    pending = [instances[register][1].get("D")]
    while pending:
        net = pending.pop()
        inst = drivers.get(net)
        if inst is None or inst in found:
            continue
        cell, pins = instances[inst]
        if REGISTER.match(cell) or "_ASAP7_" not in cell:
            continue
        found.add(inst)
        pending += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base layout's DEF")
    parser.add_argument("eco", help="the ECO layout's DEF")
    parser.add_argument("--netlist", required=True, help="the ECO layout's netlist")
    parser.add_argument("--cone", action="append", default=[], metavar="REGISTER",
                        help="a register whose next-state cone the resized cells are counted by")
    args = parser.parse_args()
    try:
        base = {k: v for k, v in read_components(args.base).items() if not OUTSIDE.match(v[0])}
        eco = {k: v for k, v in read_components(args.eco).items() if not OUTSIDE.match(v[0])}
        instances = read_netlist(args.netlist)
        drivers = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    drivers[net] = name
        cones = {register: cone(register, instances, drivers) for register in args.cone}
    except Fault as fault:
        print(f"FAIL eco_changes: {fault}")
        sys.exit(2)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1] != eco[name][1])
    footprint = [name for name in resized
                 if re.sub(r"_ASAP7_75t_\w+$", "", base[name][0]) != re.sub(r"_ASAP7_75t_\w+$", "", eco[name][0])]

    print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)} "
          f"(placed logic, without fill, taps and end caps)")
    print(f"resized to another size or function: {len(footprint)}; to another threshold only: {len(resized) - len(footprint)}")
    swaps = {}
    for name in resized:
        key = f"{base[name][0].split('_ASAP7_75t_')[1]} to {eco[name][0].split('_ASAP7_75t_')[1]}"
        swaps[key] = swaps.get(key, 0) + 1
    print("thresholds: " + ", ".join(f"{count} {key}" for key, count in sorted(swaps.items())))
    if cones:
        print()
        print(f"{'register':40s} {'cone':>6s} {'resized':>8s}")
        counted = set()
        for register, gates in cones.items():
            inside = [name for name in resized if name in gates]
            counted.update(inside)
            print(f"{register:40s} {len(gates):6d} {len(inside):8d}")
        print(f"{'all cones, each resized cell once':40s} {'':6s} {len(counted):8d}")
        print()
        print("resized cells by the cones that hold them")
        shares = {}
        for name in counted:
            holders = tuple(register for register, gates in cones.items() if name in gates)
            shares[holders] = shares.get(holders, 0) + 1
        for holders, count in sorted(shares.items(), key=lambda item: (-len(item[0]), item[0])):
            label = "every listed cone" if len(holders) == len(cones) else ", ".join(holders)
            print(f"  {count:5d}  {label}")
        outside = [name for name in resized if name not in counted]
        print(f"{'in no listed cone':40s} {'':6s} {len(outside):8d}")
        for name in outside:
            print(f"  {name} {base[name][0]} to {eco[name][0]}")


if __name__ == "__main__":
    main()
