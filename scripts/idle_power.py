#!/usr/bin/env python3
"""File list of the idle simulation on the block's final netlists, and its verdict."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CannotRun, write_cell_models  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)\b")


def prepare(args):
    netlists = [entry.partition("=")[2] for entry in args.netlist]
    missing = [path for path in netlists + args.macro + [args.bench] if not path or not Path(path).is_file()]
    if missing or not netlists:
        raise CannotRun(f"missing {', '.join(missing) or 'every netlist'}")
    flavours = set()
    for path in netlists:
        flavours |= set(FLAVOUR.findall(Path(path).read_text()))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = write_cell_models(flavours, args.cell_models, out / "cells")
    with open(out / "sim.f", "w") as listing:
        for path in models + args.macro + netlists + [args.bench]:
            listing.write(f"{path}\n")
    print(f"idle simulation: {' '.join(args.netlist)}")
    return 0


def toggles(path, scope, partitions):
    """Nets of each netlist module under scope: count, toggling in the dump, unknown at its start."""
    levels = {}
    owner = {}
    stack = []
    first = None
    with open(path) as dump:
        for line in dump:
            if line.startswith("$scope"):
                stack.append(line.split()[2])
            elif line.startswith("$upscope"):
                stack.pop()
            elif line.startswith("$var"):
                fields = line.split()
                # nets of the top and of a partition, not the cell models' own signals
                if stack == scope or (stack[:-1] == scope and stack[-1] in partitions):
                    level = stack[-1] if stack != scope else "top"
                    owner[fields[3]] = level
                    levels.setdefault(level, [0, set(), set()])[0] += 1
            elif line.startswith("#"):
                time = int(line[1:])
                first = time if first is None else first
            elif line[:1] in ("0", "1", "x", "z", "X", "Z", "b"):
                value, code = (line[1:].split() if line[0] == "b" else (line[0], line[1:].strip()))
                if code not in owner:
                    continue
                if time == first:
                    if "x" in value.lower():
                        levels[owner[code]][2].add(code)
                else:
                    levels[owner[code]][1].add(code)
    if not levels:
        raise CannotRun(f"{path}: no nets under {'/'.join(scope)}")
    return levels


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        raise CannotRun(f"no simulation log {log}")
    text = log.read_text(errors="replace")
    window = re.search(r"^idle: window (\S+) ns to (\S+) ns, (\d+) core_clk and (\d+) fab_clk rising edges, "
                       r"(\d+) busy samples$", text, re.M)
    verdict = re.search(r"^IDLE (PASS|FAIL)$", text, re.M)
    if not window or not verdict:
        raise CannotRun(f"{log}: the simulation ended without its summary (status {args.status})")
    start, end = float(window.group(1)), float(window.group(2))
    print(f"idle window {start:.3f} ns to {end:.3f} ns ({end - start:.1f} ns), "
          f"{window.group(3)} core_clk and {window.group(4)} fab_clk cycles, {window.group(5)} busy samples")
    if verdict.group(1) != "PASS" or args.status != 0:
        print(f"idle simulation: FAIL (simulator status {args.status})")
        return 1
    dump = Path(args.dump)
    if not dump.is_file():
        raise CannotRun(f"no activity dump {dump}")
    for level, (nets, toggling, unknown) in sorted(toggles(dump, args.scope.split("/"), args.partition).items()):
        print(f"{level}: {len(toggling)} of {nets} nets toggle in the window, {len(unknown)} unknown at its start")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", default="")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=NETLIST")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--cell-models", default="")
    parser.add_argument("--bench", default="tb/rsp_idle_tb.sv")
    parser.add_argument("--log", default="")
    parser.add_argument("--dump", default="")
    parser.add_argument("--scope", default="rsp_idle_tb/dut")
    parser.add_argument("--partition", action="append", default=[], help="instance of a partition")
    parser.add_argument("--status", type=int, default=0)
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else judge(args)
    except (CannotRun, OSError, ValueError) as problem:
        kind = "" if isinstance(problem, CannotRun) else f"{type(problem).__name__}: "
        print(f"FAIL {kind}{problem}")
        print("idle simulation: could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
