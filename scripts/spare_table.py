#!/usr/bin/env python3
"""Table of a level's spare cells from its final DEF: place, state, and for a flop its clock leaf and chain."""
import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

OUTPUT_PINS = {"Y", "QN", "H", "L", "GCLK", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_\w+$")
FILL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*$")
KIND = re.compile(r"^([A-Z]+[0-9]*?)x\d")


class Unparsed(ValueError):
    pass


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Unparsed(f"{path}: no UNITS line")
    dbu = int(units.group(1))

    components = {}
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unparsed(f"{path}: no COMPONENTS section")
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)", entry, re.S)
        if not match:
            raise Unparsed(f"{path}: component entry '{entry[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", rest)
        location = (int(place.group(1)) / dbu, int(place.group(2)) / dbu) if place else None
        components[name.replace("\\", "")] = (master, location)
    if len(components) != int(section.group(1)):
        raise Unparsed(f"{path}: {len(components)} components read, {section.group(1)} declared")

    nets = {}
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise Unparsed(f"{path}: no NETS section")
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"- (\S+)(.*)", entry, re.S)
        if not match:
            raise Unparsed(f"{path}: net entry '{entry[:60]}'")
        name, rest = match.groups()
        connections = rest.split("+")[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", connections)
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in pins]
    if len(nets) != int(section.group(1)):
        raise Unparsed(f"{path}: {len(nets)} nets read, {section.group(1)} declared")
    return components, nets


def kind_of(master):
    match = KIND.match(master)
    if not match:
        raise Unparsed(f"no kind in cell {master}")
    return match.group(1).lower()


def spare_table(components, nets):
    pin_net = {}
    inst_pins = defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            inst_pins[inst].append((pin, net))
    loads = defaultdict(list)
    drivers = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = inst
            else:
                loads[net].append((inst, pin))

    def tied(net):
        driver = drivers.get(net)
        return driver is not None and TIE.match(components[driver][0]) is not None

    # the scan output a flop's chain reaches, and the flops behind it: the
    # next flop's SI, or a port, through buffers and inverters only
    def next_link(net, seen):
        if net is None or net in seen:
            return None
        seen.add(net)
        ports = [pin for inst, pin in nets[net] if inst == "PIN" and pin.startswith("scan_out")]
        if ports:
            return ("port", ports[0])
        for inst, pin in loads[net]:
            if pin == "SI":
                return ("flop", inst)
        for inst, pin in loads[net]:
            if pin == "A" and BUFFER.match(components[inst][0]):
                found = next_link(pin_net.get((inst, "Y")), seen)
                if found:
                    return found
        return None

    # the clock gate behind a leaf, through the tree's buffers
    def gate_of(net):
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return ""
            master = components[driver][0]
            if master.startswith("ICG"):
                return driver
            net = pin_net.get((driver, "A"))
        return ""

    def chain_of(flop):
        behind = 0
        visited = {flop}
        while True:
            found = next_link(pin_net.get((flop, "QN")), set())
            if found is None:
                return "", -1
            if found[0] == "port":
                return found[1], behind
            flop = found[1]
            if flop in visited:
                return "", -1
            visited.add(flop)
            behind += 1

    rows = []
    for name in sorted(components):
        if not name.startswith("spare_"):
            continue
        master, location = components[name]
        if location is None:
            raise Unparsed(f"spare {name} is not placed")
        kind = kind_of(master)
        row = {"instance": name, "cell": master, "kind": kind,
               "x_um": f"{location[0]:.3f}", "y_um": f"{location[1]:.3f}",
               "state": "", "clock_leaf": "", "clock_gate": "", "chain": "", "flops_behind": ""}
        inputs = [(pin, net) for pin, net in inst_pins[name] if pin not in OUTPUT_PINS]
        outputs = [(pin, net) for pin, net in inst_pins[name] if pin in OUTPUT_PINS]
        if TIE.match(master):
            row["state"] = "tie"
        elif kind == "sdfh":
            data = pin_net.get((name, "D"))
            row["state"] = "free" if data is not None and tied(data) else "used"
            leaf = pin_net.get((name, "CLK"))
            if leaf is None:
                raise Unparsed(f"spare flop {name} has no clock")
            row["clock_leaf"] = leaf
            row["clock_gate"] = gate_of(leaf)
            if not row["clock_gate"]:
                raise Unparsed(f"spare flop {name} is clocked by no clock gate")
            chain, behind = chain_of(name)
            if not chain:
                raise Unparsed(f"spare flop {name} reaches no scan output")
            row["chain"] = chain
            row["flops_behind"] = str(behind)
        else:
            free = all(tied(net) for pin, net in inputs) and not any(loads[net] for pin, net in outputs)
            row["state"] = "free" if free else "used"
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("definition", help="the level's final DEF")
    parser.add_argument("--level", required=True)
    parser.add_argument("--output", required=True, help="CSV table")
    parser.add_argument("--summary", required=True, help="counts by kind and state")
    args = parser.parse_args()
    try:
        components, nets = read_def(args.definition)
        rows = spare_table(components, nets)
    except (Unparsed, OSError) as error:
        print(f"spare table: {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"spare table: {args.definition} has no spare cells", file=sys.stderr)
        return 1
    placed = sum(1 for master, location in components.values()
                 if location is not None and not FILL.match(master))

    with open(args.output, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    counts = Counter((row["kind"], row["state"]) for row in rows)
    kinds = sorted({row["kind"] for row in rows})
    with open(args.summary, "w") as handle:
        handle.write(f"# {args.level}: spare cells of {args.definition} (generated by scripts/spare_table.py)\n")
        handle.write(f"# {len(rows)} spare cells of {placed} placed cells, fill and taps left out\n")
        handle.write("kind free used tie\n")
        for kind in kinds:
            handle.write(f"{kind} {counts[(kind, 'free')]} {counts[(kind, 'used')]} {counts[(kind, 'tie')]}\n")
    print(f"{args.level}: {len(rows)} spare cells, {sum(1 for row in rows if row['state'] == 'used')} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
