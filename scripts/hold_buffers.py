#!/usr/bin/env python3
"""Hold buffers of a layout by the endpoints that they serve, from its DEF."""
import argparse
import re
import sys
from collections import Counter

from cell_kinds import classify

HOLD_KINDS = {"hold buffers", "SRAM hold buffers"}

# Classes in the order of the table. A buffer whose chain reaches several
# classes is counted once, in the first of them.
CLASSES = ["SRAM inputs", "input ports", "scan inputs", "other registers", "output ports"]

# Sections of a DEF that are skipped whole, and statements of one line
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                    "SPECIALNETS", "SCANCHAINS", "FILLS", "STYLES", "PINPROPERTIES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY"}


class Unreadable(Exception):
    pass


def read_lefs(paths):
    """{master: {"block": bool, "clocked": bool, "pins": {pin: direction}}}"""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = {"block": False, "clocked": False, "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    master["block"] = True
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    master["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    master["clocked"] = True
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
    if not masters:
        raise Unreadable("no MACRO in the LEF files")
    return masters


def statements(lines, first):
    """Yields the statements of a section, each joined over its lines, and
    the index of the line behind the section's END."""
    text = ""
    index = first
    while index < len(lines):
        line = lines[index]
        index += 1
        if not text and line.split()[:1] == ["END"]:
            return index
        text += " " + line.strip()
        if text.rstrip().endswith(";"):
            yield text.strip()
            text = ""
    raise Unreadable(f"section from line {first} not ended")


def read_def(path):
    """Components {name: master}, ports {name: direction}, nets {name: [(inst or PIN, pin)]}"""
    with open(path) as handle:
        lines = [line for line in handle.read().splitlines() if line.strip() and not line.lstrip().startswith("#")]
    components, ports, nets = {}, {}, {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        keyword = words[0]
        if keyword in ("COMPONENTS", "PINS", "NETS"):
            section = statements(lines, index + 1)
            while True:
                try:
                    statement = next(section)
                except StopIteration as end:
                    index = end.value
                    break
                parse = {"COMPONENTS": component, "PINS": port, "NETS": net}[keyword]
                parse(statement, components, ports, nets)
            declared = int(words[1])
            found = {"COMPONENTS": components, "PINS": ports, "NETS": nets}[keyword]
            if len(found) != declared:
                raise Unreadable(f"{len(found)} {keyword.lower()} read, {declared} declared")
        elif keyword in SKIPPED_SECTIONS:
            index += 1
            while index < len(lines) and lines[index].split()[:2] != ["END", keyword]:
                index += 1
            if index == len(lines):
                raise Unreadable(f"{keyword} not ended")
            index += 1
        elif keyword in STATEMENTS or keyword == "END" and words[1:] == ["DESIGN"]:
            index += 1
        else:
            raise Unreadable(f"line {index + 1} not understood: {lines[index].strip()[:80]}")
    if not components or not nets:
        raise Unreadable("no COMPONENTS or NETS section")
    return components, ports, nets


def component(statement, components, ports, nets):
    words = statement.split()
    if len(words) < 4 or words[0] != "-":
        raise Unreadable(f"component not understood: {statement[:80]}")
    components[words[1]] = words[2]


def port(statement, components, ports, nets):
    words = statement.split()
    if len(words) < 3 or words[0] != "-" or "DIRECTION" not in words:
        raise Unreadable(f"pin not understood: {statement[:80]}")
    ports[words[1]] = words[words.index("DIRECTION") + 1]


def net(statement, components, ports, nets):
    match = re.match(r"-\s+(\S+)\s*(.*?)\s*(\+.*)?;$", statement)
    if not match:
        raise Unreadable(f"net not understood: {statement[:80]}")
    terms = []
    rest = match.group(2)
    while rest:
        term = re.match(r"\(\s*(\S+)\s+(\S+)\s*\)\s*(.*)$", rest)
        if not term:
            raise Unreadable(f"connection of net {match.group(1)} not understood: {rest[:80]}")
        terms.append((term.group(1), term.group(2)))
        rest = term.group(3)
    nets[match.group(1)] = terms


class Netlist:
    def __init__(self, components, ports, nets, masters):
        self.components = components
        self.ports = ports
        self.masters = masters
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        for name, terms in nets.items():
            for inst, pin in terms:
                self.net_of[(inst, pin)] = name
                if self.direction(inst, pin) in ("OUTPUT", "INPUT_PORT"):
                    self.driver[name] = (inst, pin)
                else:
                    self.loads.setdefault(name, []).append((inst, pin))

    def master(self, inst):
        master = self.masters.get(self.components[inst])
        if master is None:
            raise Unreadable(f"{inst}: master {self.components[inst]} is in no LEF")
        return master

    def direction(self, inst, pin):
        if inst == "PIN":
            if pin not in self.ports:
                raise Unreadable(f"net reaches pin {pin}, which PINS does not list")
            return "INPUT_PORT" if self.ports[pin] == "INPUT" else "OUTPUT_PORT"
        if inst not in self.components:
            raise Unreadable(f"net reaches {inst}, which COMPONENTS does not list")
        direction = self.master(inst)["pins"].get(pin)
        if direction is None:
            raise Unreadable(f"{inst}: {self.components[inst]} has no pin {pin}")
        return direction

    def single_path(self, inst):
        """Input and output pin of a buffer or inverter, else None"""
        if inst == "PIN":
            return None
        master = self.master(inst)
        if master["block"] or master["clocked"]:
            return None
        used = [pin for pin in master["pins"] if (inst, pin) in self.net_of]
        inputs = [pin for pin in used if master["pins"][pin] == "INPUT"]
        outputs = [pin for pin in used if master["pins"][pin] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def endpoints(self, inst):
        """Classes of the nearest pins that the cell's output reaches, level
        by level through buffers and logic, and whether logic stood between.
        Hold-critical paths are the short ones, so a cone that reaches
        several classes is judged by the endpoints fewest cells away."""
        seen = {inst}
        level = [inst]
        logic = False
        while level:
            found = set()
            following = []
            for current in level:
                for pin, direction in self.master(current)["pins"].items():
                    if direction != "OUTPUT" or (current, pin) not in self.net_of:
                        continue
                    for load, load_pin in self.loads.get(self.net_of[(current, pin)], []):
                        if load == "PIN":
                            found.add("output ports")
                        elif self.master(load)["block"]:
                            found.add("SRAM inputs")
                        elif self.master(load)["clocked"]:
                            found.add("scan inputs" if load_pin == "SI" else "other registers")
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            if found:
                return found, logic
            logic = logic or any(self.single_path(cell) is None for cell in following)
            level = following
        return set(), logic

    def source_is_port(self, inst):
        """Whether the cell's input comes from an input port through buffers alone"""
        path = self.single_path(inst)
        while path is not None:
            net = self.net_of[(inst, path[0])]
            driver = self.driver.get(net)
            if driver is None:
                raise Unreadable(f"net {net} has no driver")
            if driver[0] == "PIN":
                return True
            inst = driver[0]
            path = self.single_path(inst)
        return False


def count(def_path, lefs):
    masters = read_lefs(lefs)
    components, ports, nets = read_def(def_path)
    unknown = []
    holds = []
    for name, master in components.items():
        kind, _ = classify(name, master, None)
        if kind is None:
            unknown.append(f"{name} ({master})")
        elif kind in HOLD_KINDS:
            holds.append((name, kind))
    if unknown:
        raise Unreadable(f"{len(unknown)} cells match no rule of cell_kinds, first {unknown[0]}")
    netlist = Netlist(components, ports, nets, masters)

    table = Counter()
    notes = Counter()
    for name, kind in holds:
        reached, logic = netlist.endpoints(name)
        if not reached:
            raise Unreadable(f"hold buffer {name} reaches no endpoint")
        notes["through logic"] += logic
        notes["more than one class"] += len(reached) > 1
        if "SRAM inputs" not in reached and netlist.source_is_port(name):
            reached.add("input ports")
        first = next(item for item in CLASSES if item in reached)
        table[(kind, first)] += 1
    return table, notes, len(holds)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, repeated")
    args = parser.parse_args()

    try:
        table, notes, total = count(args.def_file, args.lef)
    except (OSError, UnicodeDecodeError, ValueError, Unreadable) as error:
        print(f"FAIL {args.def_file}: {error}")
        print("hold_buffers: could not run")
        return 2

    print(args.def_file)
    kinds = sorted(HOLD_KINDS, reverse=True)
    print(f"{'endpoint':18} " + " ".join(f"{kind:>18}" for kind in kinds) + f" {'all':>8}")
    for item in CLASSES:
        numbers = [table[(kind, item)] for kind in kinds]
        print(f"{item:18} " + " ".join(f"{number:18d}" for number in numbers) + f" {sum(numbers):8d}")
    numbers = [sum(table[(kind, item)] for item in CLASSES) for kind in kinds]
    print(f"{'all':18} " + " ".join(f"{number:18d}" for number in numbers) + f" {total:8d}")
    print(f"classed through logic: {notes['through logic']}, "
          f"nearest endpoints of more than one class: {notes['more than one class']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
