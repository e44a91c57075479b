#!/usr/bin/env python3
"""Inputs of one hand-off revision: present, read by its sign-off runs as they are now, and listed with checksums."""
import argparse
import hashlib
import json
import os
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--list", required=True, help="file to write: checksum and path of every input")
    parser.add_argument("--verdicts", required=True, help="sign-off verdicts accepted, such as 'PASS'")
    parser.add_argument("--read", action="append", default=[], metavar="REPORT=FILE",
                        help="a file that the sign-off run of REPORT (its report.json) must have read as it is now")
    parser.add_argument("files", nargs="*", help="every other input")
    args = parser.parse_args()

    pairs = []
    for entry in args.read:
        if entry.count("=") != 1:
            print(f"FAIL --read {entry}: REPORT=FILE expected")
            return 2
        pairs.append(tuple(entry.split("=")))
    files = list(args.files) + [path for pair in pairs for path in pair]
    missing = sorted({path for path in files if not os.path.isfile(path)})

    faults = []
    runs = {}
    for report in dict.fromkeys(report for report, _ in pairs):
        if report in missing:
            continue
        try:
            with open(report) as handle:
                run = json.load(handle)
            runs[report] = (run["name"], run["verdict"], set(run["inputs"].values()))
        except (OSError, ValueError, KeyError) as error:
            faults.append(f"{report}: no name, verdict and inputs ({error})")
            continue
        name, verdict, _ = runs[report]
        if verdict not in args.verdicts.split():
            faults.append(f"sign-off of {name} ({os.path.dirname(report)}) ended {verdict}, "
                          f"and the hand-off takes {args.verdicts}")
    for report, path in pairs:
        if report in runs and path not in missing and checksum(path) not in runs[report][2]:
            faults.append(f"sign-off of {runs[report][0]} ({os.path.dirname(report)}) did not read {path} as it is now")

    for path in missing:
        print(f"FAIL handoff {args.revision}: missing {path}")
    for fault in faults:
        print(f"FAIL handoff {args.revision}: {fault}")
    if missing or faults:
        print(f"handoff {args.revision}: inputs missing: {len(missing)}, sign-off faults: {len(faults)}")
        return 1

    lines = [f"{checksum(path)}  {path}" for path in sorted(set(files))]
    lines += [f"signoff {name} {verdict} {report}" for report, (name, verdict, _) in runs.items()]
    text = "\n".join(lines) + "\n"
    try:
        with open(args.list) as handle:
            unchanged = handle.read() == text
    except OSError:
        unchanged = False
    if not unchanged:
        with open(args.list, "w") as handle:
            handle.write(text)
        print(f"handoff {args.revision}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
