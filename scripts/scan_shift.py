#!/usr/bin/env python3
"""Scan chains of a level's netlist, traced for the shift simulation and judged from its log."""
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


class CannotRun(Exception):
    pass


class ChainFault(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    # nets joined by assign statements count as one
    def net(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.parent[second] = first


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = tokens(Path(path).read_text())
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise CannotRun(f"{self.path}: unexpected end of file")
        item = self.items[self.at]
        if expected is not None and item != expected:
            raise CannotRun(f"{self.path}: '{expected}' expected near token {self.at}, found '{item}'")
        self.at += 1
        return item

    def expression(self, module):
        item = self.peek()
        if item == ")":
            return []
        if item == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        item = self.take()
        if "'" in item:
            width = int(item.split("'")[0] or 1)
            return [f"const:{item}"] * width
        name = item
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, kind):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            span = (high, low)
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            while True:
                item = self.take()
                depth += item == "("
                depth -= item == ")"
                if item == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            if self.peek() == "(":
                self.take("(")
                while self.peek() != ")":
                    item = self.take()
                    if item not in (",", "input", "output", "inout", "wire"):
                        module.ports.append(item)
                self.take(")")
            self.take(";")
            while True:
                item = self.take()
                if item == "endmodule":
                    break
                if item in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                    self.declaration(module, item)
                elif item == "assign":
                    while True:
                        left = self.expression(module)
                        self.take("=")
                        right = self.expression(module)
                        if len(left) != len(right):
                            raise CannotRun(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                        module.assigns.append((left, right))
                        if self.take() == ";":
                            break
                elif re.match(r"^[A-Za-z_\\]", item):
                    self.instance(module, item)
                else:
                    raise CannotRun(f"{self.path}: statement not understood at '{item}' in {module.name}")
            for left, right in module.assigns:
                for a, b in zip(left, right):
                    module.join(a, b)
            found[module.name] = module
        return found


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.scan_outputs = {}
        for module in modules.values():
            loads = {}
            for index, (master, name, pins) in enumerate(module.instances):
                for pin, bits in pins.items():
                    for position, bit in enumerate(bits):
                        loads.setdefault(module.net(bit), []).append((index, pin, position))
            self.loads[module.name] = loads
            self.scan_outputs[module.name] = {
                module.net(bit): bit
                for port in module.ports if port.startswith("scan_out") and module.directions.get(port) == "output"
                for bit in module.bits(port)}

    # Scan targets that a net reaches through buffers and inverters: SI of a
    # scan flop, a scan input of a partition, or a scan output port.
    def reach(self, module, net):
        found = []
        queue = [(module.net(net), 0)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.scan_outputs[module.name]:
                found.append(("port", self.scan_outputs[module.name][net], parity))
            for index, pin, position in self.loads[module.name].get(net, []):
                master, name, pins = module.instances[index]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", index, parity))
                elif master in self.modules and pin.startswith("scan_in"):
                    found.append(("block", (index, pin, position), parity))
                elif BUFFER.match(master) and pin == "A" and "Y" in pins:
                    queue.append((module.net(pins["Y"][0]), parity))
                elif INVERTER.match(master) and pin == "A" and "Y" in pins:
                    queue.append((module.net(pins["Y"][0]), 1 - parity))
        return found

    def walk(self, module, start, prefix, chain):
        net = module.net(start)
        last = start
        index = chain["index"]
        while True:
            targets = self.reach(module, net)
            if not targets:
                raise ChainFault(f"chain {index} stops after {prefix}{last}")
            if len(targets) > 1:
                raise ChainFault(f"chain {index} forks after {prefix}{last}")
            kind, target, parity = targets[0]
            chain["inversions"] += parity
            if kind == "port":
                return target
            if kind == "flop":
                master, name, pins = module.instances[target]
                full = prefix + name.lstrip("\\")
                if full in chain["seen"]:
                    raise ChainFault(f"chain {index} passes {full}, which another chain or itself passed before")
                chain["seen"].add(full)
                chain["flops"].append(full)
                chain["inversions"] += 1
                if not pins.get("QN"):
                    raise ChainFault(f"chain {index} ends at {full}, whose QN is open")
                net = module.net(pins["QN"][0])
                last = name
                continue
            place, pin, position = target
            master, name, pins = module.instances[place]
            inner = self.modules[master]
            port_bit = inner.bits(pin)[position]
            out_bit = self.walk(inner, port_bit, prefix + name.lstrip("\\") + ".", chain)
            out_port = out_bit.split("[")[0]
            out_position = inner.bits(out_port).index(out_bit)
            if out_port not in pins or out_position >= len(pins[out_port]):
                raise ChainFault(f"{prefix}{name}.{out_bit} is not connected")
            net = module.net(pins[out_port][out_position])
            last = f"{name}.{out_bit}"

    def scan_flops(self, module, prefix=""):
        found = []
        for master, name, pins in module.instances:
            if SCAN_FLOP.match(master):
                found.append(prefix + name.lstrip("\\"))
            elif master in self.modules:
                found += self.scan_flops(self.modules[master], prefix + name.lstrip("\\") + ".")
        return found

    def masters(self):
        return {master for module in self.modules.values() for master, _, _ in module.instances}


# The kit's models cover RVT only, so the other flavours get renamed copies,
# without the primitives, which the RVT files already define.
def write_cell_models(flavours, kit_dir, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for name in KIT_MODELS:
        source = Path(kit_dir) / name
        if not source.is_file():
            raise CannotRun(f"no cell model {source}")
        files.append(str(source))
        text = source.read_text()
        body = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for flavour in sorted(flavours - {"R"}):
            copy = out_dir / name.replace("RVT", f"{flavour}VT").replace("empty", f"empty_{flavour}")
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body))
            files.append(str(copy))
    return files


def prepare(args):
    if not args.netlist or not Path(args.netlist).is_file():
        raise CannotRun(f"no netlist of {args.level} ({args.netlist or 'none given'})")
    modules = Reader(args.netlist).modules()
    for entry in args.partition:
        master, _, path = entry.partition("=")
        if not Path(path).is_file():
            raise CannotRun(f"no netlist of partition {master} ({path or 'none given'})")
        inner = Reader(path).modules()
        if master not in inner:
            raise CannotRun(f"{path} holds no module {master}")
        modules.update(inner)
    if args.level not in modules:
        raise CannotRun(f"{args.netlist} holds no module {args.level}")
    top = modules[args.level]
    design = Design(modules)
    for master in {m for m, _, _ in top.instances}:
        if master.startswith("rsp_") and master not in modules:
            raise CannotRun(f"{args.level} instantiates {master}, whose netlist was not given")

    scan_in = top.bits("scan_in") if "scan_in" in top.ranges else []
    scan_out = top.bits("scan_out") if "scan_out" in top.ranges else []
    if not scan_in or len(scan_in) != len(scan_out):
        raise CannotRun(f"{args.level} has no scan_in and scan_out buses of one width")
    count = len(scan_in)

    faults = []
    chains = []
    on_chains = set()
    for index in range(count):
        chain = {"index": index, "flops": [], "inversions": 0, "seen": on_chains}
        start = f"scan_in[{index}]"
        try:
            end = design.walk(top, start, "", chain)
        except ChainFault as fault:
            faults.append(str(fault))
            chains.append((index, 0, 0, "-", "-", "-"))
            continue
        if end != f"scan_out[{index}]":
            faults.append(f"chain {index} from {start} ends at {end}")
        if not chain["flops"]:
            faults.append(f"chain {index} holds no flop")
        chains.append((index, len(chain["flops"]), chain["inversions"] % 2,
                       chain["flops"][0] if chain["flops"] else "-",
                       chain["flops"][-1] if chain["flops"] else "-", end))
    loose = [flop for flop in design.scan_flops(top) if flop not in on_chains]
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as table:
        table.write(f"# {args.level}: {args.netlist} {' '.join(args.partition)}\n")
        table.write("# chain flops inverted first last end\n")
        for row in chains:
            table.write(" ".join(str(field) for field in row) + "\n")
    for row in chains:
        print(f"chain {row[0]:2d}: {row[1]:5d} flops, {'inverted' if row[2] else 'same polarity'}, {row[3]} to {row[4]}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1
    if args.step == "trace":
        return 0

    flavours = {FLAVOUR.search(m).group(1) for m in design.masters() if FLAVOUR.search(m)}
    models = write_cell_models(flavours, args.cell_models, out / "cells")
    netlists = [args.netlist] + [entry.partition("=")[2] for entry in args.partition]
    with open(out / "sim.f", "w") as files:
        files.write(f"-DCHAINS={count}\n")
        files.write(f"-DDUT={args.level}\n")
        if args.level == "rsp_top":
            files.write("-DTOP\n")
        for row in chains:
            files.write(f"+length_{row[0]}={row[1]} +invert_{row[0]}={row[2]}\n")
        for path in models + args.macro + netlists + [args.bench]:
            files.write(f"{path}\n")
    print(f"{count} chains of {args.level} traced in {args.netlist}, {sum(row[1] for row in chains)} flops")
    return 0


def judge(args):
    out = Path(args.out)
    table = out / "chains.txt"
    if not table.is_file():
        raise CannotRun(f"no chain table {table}")
    chains = {}
    for line in table.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        chains[int(fields[0])] = int(fields[1])
    log = Path(args.log)
    if not log.is_file():
        raise CannotRun(f"no simulation log {log}")
    text = log.read_text(errors="replace")
    results = {}
    for match in re.finditer(r"^chain (\d+): (\d+) flops, .*?, (\d+) bits checked, (\d+) wrong, first known after (\d+ edges|no edge)$",
                             text, re.M):
        results[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), int(match.group(4)), match.group(5))
    verdict = re.search(r"^SCAN SHIFT (PASS|FAIL)$", text, re.M)
    if not verdict or set(results) != set(chains):
        missing = sorted(set(chains) - set(results))
        raise CannotRun(f"{log}: the simulation gave no verdict or left out chains {missing}; status {args.status}")
    faults = 0
    for index, length in sorted(chains.items()):
        flops, checked, wrong, known = results[index]
        good = flops == length and checked > 0 and wrong == 0 and known == f"{length} edges"
        faults += not good
        print(f"{'pass' if good else 'FAIL'} chain {index}: {length} flops, {checked} bits checked, "
              f"{wrong} wrong, first known after {known}")
    if faults or verdict.group(1) != "PASS" or args.status != 0:
        print(f"scan shift {args.level}: {faults} chains failed (simulator status {args.status})")
        return 1
    print(f"scan shift {args.level}: all {len(chains)} chains shift at their traced lengths")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "trace", "judge"])
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", default="")
    parser.add_argument("--partition", action="append", default=[], help="MODULE=NETLIST")
    parser.add_argument("--macro", action="append", default=[], help="simulation model of an SRAM")
    parser.add_argument("--cell-models", default="")
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--log", default="")
    parser.add_argument("--status", type=int, default=0)
    args = parser.parse_args()
    try:
        return judge(args) if args.step == "judge" else prepare(args)
    except (CannotRun, OSError, ValueError, KeyError, IndexError) as problem:
        kind = "" if isinstance(problem, CannotRun) else f"{type(problem).__name__}: "
        print(f"FAIL {kind}{problem}")
        print(f"scan shift {args.level}: could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
