#!/usr/bin/env python3
"""File list and verdict of the four-state run from an unknown start."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CannotRun, write_cell_models  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_([A-Z]+)\b")


def prepare(args):
    files = args.rtl + [entry.partition("=")[2] for entry in args.netlist] + args.macro + [args.bench]
    missing = [path for path in files if not path or not Path(path).is_file()]
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if not path:
            missing.append(f"the netlist of {level}")
    if missing:
        raise CannotRun(f"missing {', '.join(missing)}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = []
    flavours = set()
    for path in [entry.partition("=")[2] for entry in args.netlist] + args.rtl:
        flavours |= set(FLAVOUR.findall(Path(path).read_text()))
    # kit cells come from the netlists, and the RTL also instantiates one
    if flavours:
        models = write_cell_models(flavours, args.cell_models, out / "cells")
    with open(out / "sim.f", "w") as listing:
        for path in models + args.macro + args.rtl + [entry.partition("=")[2] for entry in args.netlist] + [args.bench]:
            listing.write(f"{path}\n")
    print(f"xcheck {args.variant}: {len(args.rtl)} RTL files, netlists {' '.join(args.netlist) or 'none'}")
    return 0


def judge(args):
    log = Path(args.log)
    if not log.is_file():
        raise CannotRun(f"no simulation log {log}")
    text = log.read_text(errors="replace")
    summary = re.search(r"^xcheck: (\d+) core samples, (\d+) fabric samples, (\d+) ACKs, (\d+) completions, (\d+) unknown$",
                        text, re.M)
    verdict = re.search(r"^XCHECK (PASS|FAIL)$", text, re.M)
    if not summary or not verdict:
        raise CannotRun(f"{log}: the simulation ended without its summary (status {args.status})")
    for line in re.findall(r"^(?:unknown .*|xcheck: .*)$", text, re.M):
        print(line)
    core, fabric = int(summary.group(1)), int(summary.group(2))
    if verdict.group(1) != "PASS" or args.status != 0 or not core or not fabric:
        print(f"xcheck {args.variant}: FAIL (simulator status {args.status})")
        return 1
    print(f"xcheck {args.variant}: no control output unknown in {core} core and {fabric} fabric samples")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--variant", required=True)
    parser.add_argument("--out", default="")
    parser.add_argument("--rtl", nargs="*", default=[])
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=NETLIST")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--cell-models", default="")
    parser.add_argument("--bench", default="tests/xcheck/xcheck_tb.sv")
    parser.add_argument("--log", default="")
    parser.add_argument("--status", type=int, default=0)
    args = parser.parse_args()
    try:
        return prepare(args) if args.step == "prepare" else judge(args)
    except (CannotRun, OSError, ValueError) as problem:
        kind = "" if isinstance(problem, CannotRun) else f"{type(problem).__name__}: "
        print(f"FAIL {kind}{problem}")
        print(f"xcheck {args.variant}: could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
