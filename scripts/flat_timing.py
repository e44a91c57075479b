#!/usr/bin/env python3
"""Inputs and verdict of the flat timing run across the levels."""
import argparse
import sys
import time
from pathlib import Path

from budget_view import Unreadable, read_budgets


def inputs(args):
    needed = []
    for level in args.levels:
        needed.append(Path(args.source) / level / "layout" / "final.v")
        for corner in args.corners:
            needed.append(Path(args.source) / level / "parasitics" / f"{corner}.spef")
    needed += [Path(path) for path in args.sdc]
    missing = [path for path in needed if not path.is_file()]
    for path in needed:
        if path in missing:
            print(f"missing {path}")
        else:
            stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(path.stat().st_mtime))
            print(f"found   {path} ({stamp})")
    if missing:
        print(f"FAIL flat timing: {len(missing)} inputs missing under {args.source}")
        print("flat timing: could not run")
        return 2
    print(f"flat timing: every input found under {args.source}")
    return 0


def read_results(path):
    figures = {"clocks": [], "inputs": [], "outputs": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("setup", "hold") and len(words) == 3:
            figures[words[0]] = (float(words[1]), float(words[2]))
        elif words[0] == "clock" and len(words) == 7:
            figures["clocks"].append((words[1], words[2], int(words[3]), *map(float, words[4:])))
        elif words[0] == "input" and len(words) == 4:
            figures["inputs"].append((words[1], words[2], float(words[3])))
        elif words[0] == "output" and len(words) == 4:
            figures["outputs"].append((words[1], words[2], float(words[3])))
        elif words[0] not in ("mode", "corner"):
            raise ValueError(f"{path}: line not understood: {line}")
    if "setup" not in figures or "hold" not in figures:
        raise ValueError(f"{path}: no setup or hold slack")
    return figures


def partition_budgets(args, mode):
    """Hold budgets of each partition instance in one mode, from its constraints of that mode."""
    budgets = {}
    for item in args.partitions:
        instance, _, level = item.partition("=")
        budgets[instance] = read_budgets(Path(args.constraints) / f"{level}.{mode}.sdc")
    return budgets


def judge(args):
    out = Path(args.out)
    rows = []
    faults = 0
    misses = 0
    unread = 0
    for mode in args.modes:
        try:
            budgets = partition_budgets(args, mode)
        except Unreadable as problem:
            print(f"FAIL {mode}: {problem}")
            unread += len(args.corners)
            continue
        for corner in args.corners:
            path = out / f"{mode}.{corner}.txt"
            try:
                figures = read_results(path)
            except (OSError, ValueError) as problem:
                print(f"FAIL {mode} {corner}: {problem}")
                unread += 1
                continue
            for kind in ("setup", "hold"):
                slack, total = figures[kind]
                bad = slack < 0
                faults += bad
                rows.append(f"{'FAIL' if bad else 'pass'} {mode:5} {corner:2} {kind:5} worst {slack:8.1f} ps, total {total:10.1f} ps")
            for level, clock, count, low, high, mean in figures["clocks"]:
                rows.append(f"     {mode:5} {corner:2} clock {clock} at {level}: {count} registers, "
                            f"insertion {low:.1f} to {high:.1f} ps, mean {mean:.1f}, spread {high - low:.1f}")
            # An input must arrive no earlier than its minimum input delay, and
            # an output be required for no longer than its minimum output
            # delay with the sign turned.
            for kind, results in (("input", figures["inputs"]), ("output", figures["outputs"])):
                for instance, group, time in results:
                    budget = budgets.get(instance, {}).get(kind, {}).get(group)
                    if budget is None:
                        rows.append(f"FAIL {mode:5} {corner:2} {kind} {instance}/{group}: no hold budget")
                        unread += 1
                        continue
                    if kind == "input":
                        margin = time - budget
                        text = f"earliest {time:.1f} ps against its -min of {budget:g} ps"
                    else:
                        held = 0.0 - budget
                        margin = held - time
                        text = f"required until {time:.1f} ps, held until {held:g} ps by its -min of {budget:g} ps"
                    bad = margin < 0
                    misses += bad
                    rows.append(f"{'FAIL' if bad else 'pass'} {mode:5} {corner:2} {kind} {instance}/{group}: "
                                f"{text} ({margin:+.1f} ps)")
    print(f"flat timing of {args.label} ({out})")
    print("partition ports count from the partition's mean clock arrival at its registers")
    for row in rows:
        print(row)
    if unread:
        print(f"flat timing: {unread} results of {len(args.modes) * len(args.corners)} sessions could not be judged")
        return 2
    if faults or misses:
        print(f"flat timing: {faults} negative slacks, {misses} partition ports outside their hold budgets")
        return 1
    print("flat timing: setup and hold met in every mode at every corner, and every partition port within its hold budget")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["inputs", "judge"])
    parser.add_argument("--source", default="")
    parser.add_argument("--out", default="")
    parser.add_argument("--label", default="")
    parser.add_argument("--levels", nargs="*", default=[])
    parser.add_argument("--modes", nargs="*", default=[])
    parser.add_argument("--corners", nargs="*", default=[])
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--partitions", nargs="*", default=[], help="INSTANCE=LEVEL for each partition instance")
    parser.add_argument("--constraints", default="constraints", help="folder of LEVEL.MODE.sdc with the hold budgets")
    args = parser.parse_args()
    return inputs(args) if args.step == "inputs" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
