#!/usr/bin/env python3
"""Correlation of the flow's timer with sign-off's on one finished level."""
import argparse
import json
import statistics
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}

# Sessions of the flow's timer, each one step nearer sign-off's way of
# timing. The differences between neighbours are the causes.
CHAIN = [
    ("bare", "no wires, SDC read first (the final report of release 1.3)"),
    ("flow_early_reference", "flow's extraction, reference register picked on bare wires"),
    ("flow", "flow's extraction, SDC read on it"),
    ("signoff_wires", "sign-off's extraction"),
    ("signoff_reference", "sign-off's extraction and sign-off's reference registers"),
]
CAUSES = [
    ("bare", "flow_early_reference", "wires not read"),
    ("flow_early_reference", "flow", "reference on bare wires"),
    ("flow", "signoff_wires", "extraction"),
    ("signoff_wires", "signoff_reference", "reference pick"),
]
SIZES = [
    ("signoff_wires_no_crpr", "reconvergence credit"),
    ("signoff_wires_plain_sram", "SRAM derate, 10% against 5%"),
]


class Unreadable(Exception):
    pass


def signoff_endpoints(folder, mode, corner):
    """Worst slack of each endpoint by side, sign-off's worst and its references, in ns."""
    path = Path(folder) / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    ends = {"max": {}, "min": {}}
    worst = {}
    references = {}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("\t")
        try:
            if words[0] == "slack":
                side, pin, slack = words[1], words[5], float(words[4])
                if side not in ends or len(words) != 7:
                    raise ValueError
                ends[side][pin] = min(slack, ends[side].get(pin, slack))
            elif words[0] == "worst":
                if words[1] not in SIDES or len(words) != 3:
                    raise ValueError
                worst[words[1]] = float(words[2])
            elif words[0] == "reference":
                if len(words) != 4:
                    raise ValueError
                references[words[1]] = (words[2], float(words[3]))
            elif words[0] == "end":
                complete = True
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
    if not complete:
        raise Unreadable(f"{path}: cut off before its end line")
    for side in SIDES:
        if side not in worst or not ends[side]:
            raise Unreadable(f"{path}: no {SIDES[side]} slack")
    return ends, worst, references


def signoff_figures(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        return report["figures"], report.get("verdict", "?")
    except (ValueError, KeyError) as error:
        raise Unreadable(f"{path}: {error}")


def write_endpoints(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for mode in args.modes:
        for corner in args.corners:
            ends, _, references = signoff_endpoints(args.signoff, mode, corner)
            lines = [f"{side} {{{pin}}}" for side in SIDES for pin in sorted(ends[side])]
            (out / f"ends.{mode}.{corner}.txt").write_text("\n".join(lines) + "\n")
            lines = [f"{clock} {{{pin}}}" for clock, (pin, _) in sorted(references.items())]
            (out / f"references.{mode}.{corner}.txt").write_text("\n".join(lines) + "\n")
            print(f"{mode} {corner}: {len(ends['max'])} setup and {len(ends['min'])} hold endpoints of sign-off")
    return 0


def read_session(path):
    """A session of the flow's timer, in ps."""
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    session = {"worst": {}, "references": {}, "ends": {"max": {}, "min": {}}}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "session" and len(words) == 3:
                continue
            if words[0] == "worst" and len(words) == 3 and words[1] in SIDES:
                session["worst"][words[1]] = float(words[2])
            elif words[0] == "reference" and len(words) == 4:
                session["references"][words[1]] = (words[2], float(words[3]))
            elif words[0] == "end" and len(words) == 1:
                complete = True
            elif words[0] == "end" and len(words) == 4 and words[1] in SIDES:
                value = words[3]
                session["ends"][words[1]][words[2]] = value if value in ("untimed", "missing") else float(value)
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise Unreadable(f"{path}:{number}: line not understood: {line}")
    if not complete or len(session["worst"]) != 2:
        raise Unreadable(f"{path}: cut off")
    return session


def read_corner_report(path):
    """Worst slack by corner and side from a stage's corners report, in ps."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"missing {path}")
    found = {}
    for line in path.read_text().splitlines()[:4]:
        words = line.split()
        if len(words) != 8 or words[0] not in ("slow", "fast") or words[1] not in ("setup", "hold"):
            raise Unreadable(f"{path}: line not understood: {line}")
        try:
            found[(words[0], words[1])] = (float(words[3]), float(words[6]))
        except ValueError:
            raise Unreadable(f"{path}: line not understood: {line}")
    if len(found) != 4:
        raise Unreadable(f"{path}: fewer than four corner lines")
    return found


def signed(value):
    return f"{value:+.1f}"


def report(args):
    figures, verdict = signoff_figures(args.signoff)
    sessions = Path(args.sessions)
    variants = [name for name, _ in CHAIN] + [name for name, _ in SIZES if (sessions / f"{args.modes[0]}.{args.corners[0]}.{name}.tsv").is_file()]
    lines = [f"Timing correlation of {args.level}: the flow's timer against sign-off (ps)",
             f"build: {args.build}",
             f"sign-off: {args.signoff} ({verdict})",
             f"flow database: {args.database}",
             ""]
    lines.append("sessions of the flow's timer, one mode and corner each:")
    for name, text in CHAIN:
        lines.append(f"  {name:26} {text}")
    for name, text in SIZES:
        if name in variants:
            lines.append(f"  {name:26} sign-off's extraction, {text} taken out")
    lines.append("")

    worst_rows = []
    cause_rows = []
    path_rows = []
    reference_rows = []
    for mode in args.modes:
        for corner in args.corners:
            ends, worst, references = signoff_endpoints(args.signoff, mode, corner)
            timed = {name: read_session(sessions / f"{mode}.{corner}.{name}.tsv") for name in variants}
            for side, kind in SIDES.items():
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in figures:
                    raise Unreadable(f"{args.signoff}/report.json: no {key}")
                reference = figures[key] * 1000
                row = [mode, corner, kind, f"{reference:.1f}"] + [f"{timed[name]['worst'][side]:.1f}" for name in variants]
                worst_rows.append(row)
                causes = [timed[a]["worst"][side] - timed[b]["worst"][side] for a, b, _ in CAUSES]
                rest = timed["signoff_reference"]["worst"][side] - reference
                total = timed["bare"]["worst"][side] - reference
                now = timed["flow"]["worst"][side] - reference
                sizes = [timed["signoff_wires"]["worst"][side] - timed[name]["worst"][side]
                         for name, _ in SIZES if name in variants]
                cause_rows.append([mode, corner, kind, signed(total)] + [signed(value) for value in causes]
                                  + [signed(rest), signed(now)] + [signed(value) for value in sizes])

                # endpoint by endpoint, the flow's own extraction and sign-off's
                worst_ends = sorted(ends[side], key=lambda pin: ends[side][pin])
                for name in ("flow", "signoff_wires", "signoff_reference"):
                    got = timed[name]["ends"][side]
                    lost = [pin for pin in ends[side] if not isinstance(got.get(pin, "missing"), float)]
                    missing = [pin for pin in lost if got.get(pin, "missing") == "missing"]
                    if missing:
                        raise Unreadable(f"{mode} {corner} {name}: {len(missing)} of sign-off's endpoints are not in "
                                         f"{args.database}, first {missing[0]}: not the layout that sign-off read")
                    differences = {pin: got[pin] - ends[side][pin] * 1000 for pin in ends[side] if pin not in lost}
                    near = [differences[pin] for pin in worst_ends[:args.near] if pin in differences]
                    apart = [pin for pin in differences if abs(differences[pin]) > args.apart]
                    kinder = [pin for pin in apart if differences[pin] > 0]
                    least = f"{min(ends[side][pin] for pin in apart) * 1000:.1f}" if apart else "-"
                    far = max(differences, key=lambda pin: abs(differences[pin]))
                    path_rows.append([mode, corner, kind, name, str(len(ends[side])), str(len(lost) - len(missing)),
                                      str(len(missing)), signed(statistics.mean(near)),
                                      f"{min(near):+.1f}..{max(near):+.1f}", str(len(apart)), str(len(kinder)), least,
                                      signed(differences[far]), far])
            for clock, (pin, arrival) in sorted(references.items()):
                flow_pin, flow_arrival = timed["flow"]["references"].get(clock, ("none", 0.0))
                wires_pin, _ = timed["signoff_wires"]["references"].get(clock, ("none", 0.0))
                reference_rows.append([mode, corner, clock, pin, flow_pin if flow_pin != pin else "same",
                                       wires_pin if wires_pin != pin else "same"])

    lines.append("Worst slack")
    lines += table(["mode", "corner", "check", "sign-off"] + variants, worst_rows)
    lines.append("")
    lines.append("Flow minus sign-off, split by cause")
    lines += table(["mode", "corner", "check", "release 1.3"] + [cause for _, _, cause in CAUSES]
                   + ["other", "flow now"] + [text.split(",")[0] for name, text in SIZES if name in variants], cause_rows)
    lines.append("")
    lines.append("release 1.3 is the bare session against sign-off and splits into the next five columns;")
    lines.append("flow now is the flow's extraction with the SDC read on it. The last columns give the size")
    lines.append("of what both timers apply alike (sign-off's wires with it, less without it).")
    lines.append("")
    lines.append("Endpoint by endpoint, flow minus sign-off, over every endpoint that sign-off times")
    lines += table(["mode", "corner", "check", "session", "endpoints", "untimed", "missing", f"mean of {args.near} worst",
                    "their range", f"over {args.apart:g} ps", "kinder", "least slack there", "largest", "at"], path_rows)
    lines.append(f"over {args.apart:g} ps counts the endpoints that differ by more, kinder those where the flow reads")
    lines.append("more slack, and least slack there is the least that sign-off gives any of them.")
    lines.append("")
    lines.append("Reference register of the port budgets (same: as sign-off's)")
    lines += table(["mode", "corner", "clock", "sign-off", "flow's wires", "sign-off's wires"], reference_rows)

    if args.final:
        built = read_corner_report(args.final)
        lines.append("")
        lines.append(f"Corners report of the stage, both corners in one session: {args.final}")
        rows = []
        session_rows = []
        for (corner, kind), (worst_ps, total_ps) in sorted(built.items()):
            signoff_corner = {"slow": "SS", "fast": "FF"}[corner]
            reference = figures[f"{kind}_slack_func_{signoff_corner}_ns"] * 1000
            rows.append([corner, kind, f"{worst_ps:.1f}", f"{total_ps:.1f}", f"{reference:.1f}", signed(worst_ps - reference)])
        lines += table(["corner", "check", "worst", "total", "sign-off func", "difference"], rows)
        if args.final_session:
            now = read_corner_report(args.final_session)
            lines.append("")
            lines.append(f"The same report from this step's session, with the final stage's corrected reading: {args.final_session}")
            for (corner, kind), (worst_ps, total_ps) in sorted(now.items()):
                signoff_corner = {"slow": "SS", "fast": "FF"}[corner]
                reference = figures[f"{kind}_slack_func_{signoff_corner}_ns"] * 1000
                one = read_session(sessions / f"func.{signoff_corner}.flow.tsv")["worst"]["max" if kind == "setup" else "min"]
                session_rows.append([corner, kind, f"{worst_ps:.1f}", f"{total_ps:.1f}", f"{reference:.1f}",
                                     signed(worst_ps - reference), signed(worst_ps - one)])
            lines += table(["corner", "check", "worst", "total", "sign-off func", "difference", "two corners"], session_rows)
            lines.append("two corners: this report against the one-corner session on the same wires")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def table(head, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    format_row = lambda row: "  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                                       for index, (cell, width) in enumerate(zip(row, widths))).rstrip()
    return [format_row(head), format_row(["-" * width for width in widths])] + [format_row(row) for row in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    ends = commands.add_parser("ends", help="sign-off's endpoints, for the flow's sessions")
    ends.add_argument("--signoff", required=True)
    ends.add_argument("--modes", nargs="+", required=True)
    ends.add_argument("--corners", nargs="+", required=True)
    ends.add_argument("--out", required=True)
    record = commands.add_parser("report", help="the correlation report")
    record.add_argument("--level", required=True)
    record.add_argument("--build", required=True)
    record.add_argument("--database", required=True)
    record.add_argument("--signoff", required=True)
    record.add_argument("--sessions", required=True)
    record.add_argument("--modes", nargs="+", required=True)
    record.add_argument("--corners", nargs="+", required=True)
    record.add_argument("--final", help="the stage's own corners report")
    record.add_argument("--final-session", help="the same report made by this step")
    record.add_argument("--near", type=int, default=20)
    record.add_argument("--apart", type=float, default=5.0)
    record.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return write_endpoints(args) if args.command == "ends" else report(args)
    except Unreadable as error:
        print(f"FAIL {error}")
        print("timing_correlation: could not run")
        return 2


if __name__ == "__main__":
    sys.exit(main())
