#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized and moved against the base
layout, the spare cells that it used and left free by kind, and the base
gates that it tied off. Registers built from spare flops are named through
the ECO's map of spare flops to RTL registers."""

import argparse
import re
import sys

# not placed logic: fill, taps and end caps
OUTSIDE = re.compile(r"^(FILLER|TAPCELL)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}
TIE = re.compile(r"^TIE")
SPARE = re.compile(r"^spare_")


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


def read_map(path):
    """{RTL register: spare flop} of the ECO's map"""
    registers = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()}")
            registers[fields[1]] = fields[0]
    return registers


def drivers_of(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return drivers


def loads_of(instances):
    """{net: number of input pins on it}"""
    loads = {}
    for cell, pins in instances.values():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net] = loads.get(net, 0) + 1
    return loads


def is_free(name, instances, drivers):
    """a spare gate with its inputs on tie nets and its output open, or a
    spare flop with its D pin on a tie net"""
    cell, pins = instances[name]
    tied = lambda net: TIE.match(instances.get(drivers.get(net), ("",))[0]) is not None
    if REGISTER.match(cell):
        return tied(pins.get("D"))
    inputs = [net for pin, net in pins.items() if pin not in OUTPUT_PINS]
    return not any(pin in OUTPUT_PINS for pin in pins) and all(tied(net) for net in inputs)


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
    parser.add_argument("--base-netlist", required=True, help="the base layout's netlist")
    parser.add_argument("--netlist", required=True, help="the ECO layout's netlist")
    parser.add_argument("--map", required=True, help="the ECO's map of spare flops to RTL registers")
    parser.add_argument("--cone", action="append", default=[], metavar="REGISTER",
                        help="a register whose next-state cone the resized cells are counted by")
    args = parser.parse_args()
    try:
        base = {k: v for k, v in read_components(args.base).items() if not OUTSIDE.match(v[0])}
        eco = {k: v for k, v in read_components(args.eco).items() if not OUTSIDE.match(v[0])}
        base_instances = read_netlist(args.base_netlist)
        instances = read_netlist(args.netlist)
        spare_flops = read_map(args.map)
        drivers = drivers_of(instances)
        cones = {register: cone(spare_flops.get(register, register), instances, drivers) for register in args.cone}
    except Fault as fault:
        print(f"FAIL eco_changes: {fault}")
        sys.exit(2)

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    kept = set(base) & set(eco)
    resized = sorted(name for name in kept if base[name][0] != eco[name][0])
    moved = sorted(name for name in kept if base[name][1] != eco[name][1])

    print(f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)} "
          f"(placed logic, without fill, taps and end caps)")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        for name in names:
            print(f"  {label} {name}")

    # spares by kind, ties aside
    spares = sorted(name for name, (cell, pins) in instances.items() if SPARE.match(name) and not TIE.match(cell))
    kinds = {}
    for name in spares:
        cell = instances[name][0]
        total, free = kinds.get(cell, (0, 0))
        kinds[cell] = (total + 1, free + is_free(name, instances, drivers))
    print()
    print(f"{'spare kind':24s} {'spares':>6s} {'used':>5s} {'free':>5s}")
    for cell, (total, free) in sorted(kinds.items()):
        print(f"{cell:24s} {total:6d} {total - free:5d} {free:5d}")
    short = [cell for cell, (total, free) in kinds.items() if 2 * free < total]
    print(f"kinds with less than half free: {len(short)}" + (f" ({', '.join(sorted(short))})" if short else ""))
    print()
    register_of = {flop: register for register, flop in spare_flops.items()}
    for name in spares:
        if not is_free(name, instances, drivers):
            note = f" as {register_of[name]}" if name in register_of else ""
            print(f"used {name} {instances[name][0]}{note}")
    # base gates whose outputs drive nothing any more
    base_loads = loads_of(base_instances)
    loads = loads_of(instances)
    tied_off = []
    for name, (cell, pins) in sorted(base_instances.items()):
        if SPARE.match(name) or REGISTER.match(cell) or name not in instances:
            continue
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        now = [net for pin, net in instances[name][1].items() if pin in OUTPUT_PINS]
        if any(base_loads.get(net) for net in outputs) and not any(loads.get(net) for net in now):
            tied_off.append(name)
    for name in tied_off:
        print(f"tied off {name} {instances[name][0]}")

    if cones:
        print()
        print(f"{'register':40s} {'cone':>6s} {'resized':>8s}")
        for register, gates in cones.items():
            inside = [name for name in resized if name in gates]
            label = f"{register} ({spare_flops[register]})" if register in spare_flops else register
            print(f"{label:40s} {len(gates):6d} {len(inside):8d}")


if __name__ == "__main__":
    main()
