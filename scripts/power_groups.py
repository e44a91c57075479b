#!/usr/bin/env python3
"""Power of each level by group: clock network, registers, combinational logic, SRAMs and leakage."""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CannotRun, Reader  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock network", "registers", "combinational", "SRAM, Liberty", "SRAM, fixed", "fill and taps"]
CLOCK_PORTS = ["core_clk", "fab_clk"]

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_")

# Pins through which a clock reaches the next net of its tree
CLOCK_THROUGH = {"A": "Y", "CLK": "GCLK"}
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def read_table(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"no instance table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        unknown = [name for name in header if name not in COLUMNS]
        missing = [name for name in COLUMNS if name not in header]
        if unknown or missing:
            raise CannotRun(f"{path}: unknown columns {unknown or 'none'}, missing {missing or 'none'}")
        where = {name: header.index(name) for name in COLUMNS}
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise CannotRun(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            name = fields[where["instance"]].replace("\\", "")
            values = [float(fields[where[column]]) for column in COLUMNS[2:]]
            if abs(values[3] - sum(values[:3])) > 1e-12 + 1e-6 * abs(values[3]):
                raise CannotRun(f"{path}:{number}: total of {name} is not the sum of its parts")
            rows[name] = (fields[where["cell"]], values[:3])
    if not rows:
        raise CannotRun(f"{path}: no instances")
    return rows


def macro_power(paths):
    found = {}
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"no sign-off settings {path}")
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
        found.update(settings.get("power", {}).get("macro_mw", {}))
    return found


def clock_instances(module, masters):
    """Names of the cells that carry a clock of the level from its clock ports."""
    loads = {}
    for index, (master, name, pins) in enumerate(module.instances):
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(module.net(bit), []).append((index, pin))
    found = set()
    queue = [module.net(port) for port in CLOCK_PORTS if port in module.directions]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for index, pin in loads.get(net, []):
            master, name, pins = module.instances[index]
            if REGISTER.match(master) or master in masters or pin in KIT_OUTPUTS:
                continue
            output = CLOCK_THROUGH.get(pin)
            if output not in pins or not (CLOCK_GATE.match(master) or pin == "A"):
                raise CannotRun(f"{module.name}: a clock reaches pin {pin} of {name} ({master}), "
                                f"which no rule classes")
            found.add(name.lstrip("\\"))
            queue += [module.net(bit) for bit in pins[output]]
    return found


def classify(master, name, clocked, sram_masters):
    if PHYSICAL.match(master):
        return "fill and taps"
    if master in sram_masters:
        return "SRAM, Liberty"
    if not KIT_CELL.search(master):
        return None
    if CLOCK_GATE.match(master) or name in clocked:
        return "clock network"
    if REGISTER.match(master):
        return "registers"
    return "combinational"


def empty_groups():
    return {group: [0, 0.0, 0.0, 0.0] for group in GROUPS}


def add(groups, group, values, count=1):
    groups[group][0] += count
    for index in range(3):
        groups[group][index + 1] += values[index]


class Level:
    def __init__(self, name, module, macro_mw, levels):
        self.name = name
        self.module = module
        self.macro_mw = macro_mw
        self.partitions = [(inst.lstrip("\\"), master) for master, inst, _ in module.instances if master in levels]
        self.clocked = clock_instances(module, set(macro_mw) | set(levels))
        self.cells = {}
        for master, inst, _ in module.instances:
            if master not in levels:
                self.cells[inst.lstrip("\\")] = master

    def groups(self, rows, prefix=""):
        """Groups of this level's own cells, with names under prefix in rows."""
        groups = empty_groups()
        missing = [name for name in self.cells if prefix + name not in rows]
        if missing:
            raise CannotRun(f"{self.name}: {len(missing)} cells of the netlist have no power, such as {missing[0]}")
        for name, master in self.cells.items():
            cell, values = rows[prefix + name]
            if cell != master:
                raise CannotRun(f"{prefix}{name} is {cell} in the power table and {master} in the netlist")
            group = classify(master, name, self.clocked, self.macro_mw)
            if group is None:
                raise CannotRun(f"{prefix}{name} ({master}) fits no group")
            add(groups, group, values)
            if group == "SRAM, Liberty":
                add(groups, "SRAM, fixed", [self.macro_mw[master] / 1000.0, 0.0, 0.0])
        return groups


def total(groups):
    return sum(sum(values[1:]) for values in groups.values())


def print_table(title, groups, scale=1.0):
    print(title)
    print(f"  {'group':<16} {'cells':>7} {'internal':>10} {'switching':>10} {'leakage':>10} {'total':>10}")
    sums = [0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        count, internal, switching, leakage = groups[group]
        if group == "fill and taps" and not internal + switching + leakage:
            continue
        if group == "SRAM, fixed":
            print(f"  {group:<16} {count * scale:>7g} {'':>10} {'':>10} {'':>10} {internal * 1e3 * scale:>10.3f}")
        else:
            print(f"  {group:<16} {count * scale:>7g} {internal * 1e3 * scale:>10.3f} {switching * 1e3 * scale:>10.3f} "
                  f"{leakage * 1e3 * scale:>10.3f} {(internal + switching + leakage) * 1e3 * scale:>10.3f}")
        for index in range(4):
            sums[index] += groups[group][index] if index or group != "SRAM, fixed" else 0
    print(f"  {'total':<16} {sums[0] * scale:>7g} {sums[1] * 1e3 * scale:>10.3f} {sums[2] * 1e3 * scale:>10.3f} "
          f"{sums[3] * 1e3 * scale:>10.3f} {(sums[1] + sums[2] + sums[3]) * 1e3 * scale:>10.3f}")
    print(f"  leakage of every group {sums[3] * 1e3 * scale:.3f} mW, dynamic {(sums[1] + sums[2]) * 1e3 * scale:.3f} mW "
          f"(SRAM fixed part counted as dynamic)")
    print()


def read_level(path):
    if not Path(path).is_file():
        raise CannotRun(f"no netlist {path}")
    modules = Reader(path).modules()
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CannotRun(f"{path}: {len(tops)} top modules")
    return tops[0], modules[tops[0]]


def combine(block, groups, count):
    for group, values in groups.items():
        block[group][0] += values[0] * count
        for index in range(1, 4):
            block[group][index] += values[index] * count


def signoff(args):
    macro_mw = macro_power(args.settings)
    runs = {}
    for folder in args.run:
        folder = Path(folder)
        level, module = read_level(folder / "layout" / "final.v")
        report = folder / "report.json"
        if not report.is_file():
            raise CannotRun(f"no sign-off report {report}")
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" not in figures or "macro_power_mw" not in figures:
            raise CannotRun(f"{report} has no power figures")
        runs[level] = (folder, module, read_table(folder / "power" / "instances.tsv"), figures)
    faults = 0
    results = {}
    for name, (folder, module, rows, figures) in runs.items():
        level = Level(name, module, macro_mw, set(runs) | set(args.partition))
        groups = level.groups(rows)
        # Sign-off lists each partition with no power of its own, and counts
        # it with its own run's figure.
        for instance, master in level.partitions:
            cell, values = rows.pop(instance, (master, [0.0, 0.0, 0.0]))
            if cell != master or any(values):
                raise CannotRun(f"{name}: partition {instance} is listed as {cell} with {sum(values)} W")
        extra = [row for row in rows if row not in level.cells and not PHYSICAL.match(rows[row][0])]
        if extra:
            raise CannotRun(f"{name}: {len(extra)} instances of the power table are not in the netlist, "
                            f"such as {extra[0]}")
        for row, (cell, values) in rows.items():
            if row not in level.cells:
                add(groups, "fill and taps", values)
        results[name] = (level, groups)
        print_table(f"{name}, sign-off run {folder}, own cells (mW)", groups)
        own = total(groups) * 1e3
        partitions_mw = 0.0
        for instance, master in level.partitions:
            if master not in runs:
                raise CannotRun(f"{name} holds {instance} ({master}), whose sign-off run was not given")
            partitions_mw += runs[master][3]["power_mw"]
        figure = figures["power_mw"]
        good = abs(own + partitions_mw - figure) <= 0.01 + 1e-4 * figure
        faults += not good
        print(f"  {'same as' if good else 'FAIL differs from'} sign-off's power_mw {figure:.3f} mW "
              f"(own cells {own:.3f} mW, partitions {partitions_mw:.3f} mW)")
        print(f"  sign-off's groups: clock {figures.get('clock_power_mw', 0):.3f}, sequential "
              f"{figures.get('sequential_power_mw', 0):.3f}, combinational {figures.get('combinational_power_mw', 0):.3f}, "
              f"macro {figures['macro_power_mw']:.3f} mW")
        print()
    block_table(results)
    return 1 if faults else 0


def block_table(results):
    tops = [name for name, (level, _) in results.items() if level.partitions]
    if len(tops) != 1:
        return
    top = tops[0]
    block = empty_groups()
    combine(block, results[top][1], 1)
    for instance, master in results[top][0].partitions:
        if master not in results:
            return
        combine(block, results[master][1], 1)
    print_table(f"block, {top} with {len(results[top][0].partitions)} partitions (mW)", block)


def session(args):
    macro_mw = macro_power(args.settings)
    rows = read_table(args.instances)
    modules = {}
    for entry in args.netlist:
        name, _, path = entry.partition("=")
        level, module = read_level(path)
        if level != name:
            raise CannotRun(f"{path} holds {level}, not {name}")
        modules[name] = module
    if args.top not in modules:
        raise CannotRun(f"no netlist of {args.top}")
    held = set(modules) | set(args.partition)
    levels = {name: Level(name, module, macro_mw, held) for name, module in modules.items()}
    top = levels[args.top]
    known = set(prefix + "/" + cell for prefix, master in top.partitions if master in levels
                for cell in levels[master].cells)
    known |= set(top.cells) | set(prefix for prefix, master in top.partitions if master in args.partition)
    extra = [row for row in rows if row not in known]
    if extra:
        raise CannotRun(f"{len(extra)} instances of {args.instances} are in no netlist given, such as {extra[0]}")

    results = {args.top: (top, top.groups(rows))}
    print_table(f"{args.top}, own cells (mW)", results[args.top][1])
    if args.compare:
        compare(top, results[args.top][1], args.compare)
    by_master = {}
    for instance, master in top.partitions:
        if master in args.partition:
            cell, values = rows[instance]
            print(f"  {instance} ({master}) as its view: {sum(values) * 1e3:.3f} mW, left out")
            continue
        if master not in levels:
            raise CannotRun(f"{args.top} holds {instance} ({master}), whose netlist was not given")
        groups = levels[master].groups(rows, instance + "/")
        by_master.setdefault(master, []).append((instance, groups))
    for master, found in by_master.items():
        merged = empty_groups()
        for instance, groups in found:
            combine(merged, groups, 1)
        print_table(f"{master}, mean of {len(found)} instances (mW)", merged, 1.0 / len(found))
        print("  " + ", ".join(f"{instance} {total(groups) * 1e3:.3f}" for instance, groups in found) + " mW")
        print()
    block = empty_groups()
    combine(block, results[args.top][1], 1)
    for found in by_master.values():
        for instance, groups in found:
            combine(block, groups, 1)
    if by_master:
        print_table(f"block, {args.top} with {len(top.partitions)} partitions (mW)", block)
    return 0


def compare(level, groups, folder):
    """Groups of sign-off's own instance table of the same level, beside ours."""
    rows = read_table(Path(folder) / "power" / "instances.tsv")
    for instance, master in level.partitions:
        rows.pop(instance, None)
    theirs = level.groups({name: row for name, row in rows.items() if name in level.cells})
    print(f"  against sign-off's instance table in {folder} (mW)")
    print(f"  {'group':<16} {'ours':>10} {'sign-off':>10} {'difference':>10}")
    for group in GROUPS[:5] + ["total"]:
        if group == "total":
            ours, signed = total(groups) * 1e3, total(theirs) * 1e3
        else:
            ours, signed = sum(groups[group][1:]) * 1e3, sum(theirs[group][1:]) * 1e3
        share = f"{100.0 * (ours - signed) / signed:+.2f} %" if signed else ""
        print(f"  {group:<16} {ours:>10.3f} {signed:>10.3f} {ours - signed:>+10.3f} {share}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="step", required=True)
    runs = commands.add_parser("signoff", help="sign-off run folders, one a level")
    runs.add_argument("run", nargs="+")
    runs.add_argument("--partition", action="append", default=[], help="a level held as a macro")
    runs.add_argument("--settings", action="append", default=[], help="sign-off settings with power.macro_mw")
    own = commands.add_parser("session", help="an instance table of the project's power session")
    own.add_argument("--instances", required=True)
    own.add_argument("--top", required=True)
    own.add_argument("--netlist", action="append", default=[], help="LEVEL=NETLIST")
    own.add_argument("--settings", action="append", default=[], help="sign-off settings with power.macro_mw")
    own.add_argument("--partition", action="append", default=[], help="a level held as its view")
    own.add_argument("--compare", default="", help="sign-off run folder of the same level")
    args = parser.parse_args()
    try:
        return signoff(args) if args.step == "signoff" else session(args)
    except (CannotRun, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as problem:
        kind = "" if isinstance(problem, CannotRun) else f"{type(problem).__name__}: "
        print(f"FAIL {kind}{problem}")
        print("power groups: could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
