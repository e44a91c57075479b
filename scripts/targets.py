#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure, in one table."""
import argparse
import re
import sys
import time
from itertools import combinations
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vt_share  # noqa: E402
import spare_table  # noqa: E402
import cell_kinds  # noqa: E402

SLVT_SHARE_MAX = 0.28
START_UTILIZATION = {"rsp_bank": 0.52, "rsp_cseq": 0.54}
# The core is sized in whole sites and rows, so the start may miss its
# target by a few tenths of a point.
UTILIZATION_TOLERANCE = 0.01
CHANNEL_MAX_UM = 12.0
ASPECT_RATIO = 1.7
ASPECT_TOLERANCE = 0.05
PARTITION_SKEW_MAX_PS = 30.0
LATENCY_MAX_CYCLES = 10
RATE_MIN_MPPS = 1190.0
CHAIN_MAX_FLOPS = 700
SHIFT_MHZ = 200.0
# chain 23 holds the fab_clk flops (the specification, section Test)
FABRIC_CHAINS = {23}
# spare cells (the specification, section Spare cells)
SPARE_SHARE = (0.02, 0.04)
SPARE_KINDS = {"inv", "buf", "nand2", "nor2", "and2", "or2", "aoi21", "oai21", "ao21", "oa21", "ao22", "xor2",
               "tielo", "tiehi", "sdfh"}


class Missing(Exception):
    pass


def run_of(path):
    path = Path(path)
    if not path.is_file():
        raise Missing(f"no {path}")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(path.stat().st_mtime))
    return f"{path} ({stamp})"


def lef_sizes(paths):
    sizes = {}
    sites = {}
    blocks = set()
    for path in paths:
        if not Path(path).is_file():
            raise Missing(f"no LEF {path}")
        kind = name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                kind, name = words[0], words[1]
            elif words[:2] == ["CLASS", "BLOCK"] and kind == "MACRO" and name:
                blocks.add(name)
            elif words[:1] == ["SIZE"] and name and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                (sizes if kind == "MACRO" else sites)[name] = size
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                name = None
    return sizes, sites, blocks


def read_def(path):
    if not Path(path).is_file():
        raise Missing(f"no DEF {path}")
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Missing(f"{path} has no UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    rows = [(m.group(1), int(m.group(2)) / scale, int(m.group(3)) / scale, int(m.group(4)), int(m.group(5)) / scale)
            for m in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for m in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.M | re.S):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", m.group(3))
            components[m.group(1)] = (m.group(2), place and (int(place.group(1)) / scale, int(place.group(2)) / scale,
                                                             place.group(3)))
    return {"die": [int(value) / scale for value in die.groups()], "rows": rows, "components": components}


def row_key(row):
    return "target/" + re.sub(r"[^a-z0-9]+", "-", row[0].lower()).strip("-") + "/" + row[1]


def read_pending(path):
    listed = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0].startswith("target/"):
            if len(words) < 2:
                raise SystemExit(f"targets: {path}: {words[0]} has no reason")
            listed[words[0]] = words[1]
    return listed


class Table:
    def __init__(self):
        self.rows = []

    def add(self, target, level, limit, measure, source):
        try:
            value, good, run = measure()
            result = "pass" if good else "FAIL"
        except Missing as problem:
            value, result, run = "not measured", "missing", str(problem)
        except (OSError, ValueError, KeyError, IndexError) as problem:
            value, result, run = "not measured", "missing", f"{source}: {type(problem).__name__} {problem}"
        self.rows.append((target, level, limit, value, run, result))

    def rst(self):
        header = ("Target", "Level", "Limit", "Measured", "Run", "Result")
        widths = [max(len(str(row[i])) for row in self.rows + [header]) for i in range(6)]
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(f"{header[i]:{widths[i]}}" for i in range(6)).rstrip(), rule]
        for row in self.rows:
            lines.append("  ".join(f"{str(row[i]):{widths[i]}}" for i in range(6)).rstrip())
        lines.append(rule)
        return "\n".join(lines)


def slvt(path):
    def measure():
        run = run_of(path)
        counts, others, unread = vt_share.count(path)
        if unread:
            raise ValueError(f"{len(unread)} statements not understood, such as {unread[0][:60]}")
        total = sum(counts.values())
        if not total:
            raise ValueError("no standard cell")
        share = counts.get("SL", 0) / total
        return f"{100 * share:.1f}% of {total} cells", share <= SLVT_SHARE_MAX, run
    return measure


# Cells and macros of the synthesized netlist, as the floorplan sized the
# core, and apart from them the spare flops that came with it
def cell_area(path, sizes):
    area = 0.0
    spares = 0.0
    unknown = set()
    for statement in vt_share.statements(Path(path).read_text()):
        words = statement.split()
        if words[0] == "endmodule":
            words = words[1:]
        if not words or words[0] == "module" or words[0] in vt_share.DECLARATION:
            continue
        match = vt_share.INSTANCE.match(" ".join(words))
        if not match:
            raise ValueError(f"statement not understood: {statement[:60]}")
        master = match.group(1)
        if master not in sizes:
            unknown.add(master)
        elif match.group(2).startswith("spare_"):
            spares += sizes[master][0] * sizes[master][1]
        else:
            area += sizes[master][0] * sizes[master][1]
    if unknown:
        raise ValueError(f"no LEF size for {sorted(unknown)[:3]}")
    return area, spares


# The core is the extent of the rows and of the macros, since the rows
# under a macro are cut away once taps are placed.
def core_area(layout, sizes, sites, blocks):
    if not layout["rows"]:
        raise ValueError("no rows")
    boxes = [(row[1], row[2], row[1] + row[3] * row[4], row[2] + sites[row[0]][1]) for row in layout["rows"]]
    for master, place in layout["components"].values():
        if master in blocks and place:
            boxes.append((place[0], place[1], place[0] + sizes[master][0], place[1] + sizes[master][1]))
    x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
    x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
    return (x1 - x0) * (y1 - y0)


def start_utilization(level, synth, floorplan, sizes, sites, blocks):
    def measure():
        run = f"{run_of(synth)} in {run_of(floorplan)}"
        area, spares = cell_area(synth, sizes)
        share = area / core_area(read_def(floorplan), sizes, sites, blocks)
        target = START_UTILIZATION[level]
        return (f"{100 * share:.1f}% (spare flops {spares:.1f} um2 beside)", abs(share - target) <= UTILIZATION_TOLERANCE,
                run)
    return measure


# Spare cells of a level against its placed cells as cell_kinds counts
# them, every kind present, and where asked at least half of each kind free
def spares_row(path, half_free):
    def measure():
        run = run_of(path)
        components, nets = spare_table.read_def(path)
        rows = spare_table.spare_table(components, nets)
        placed = 0
        for name, master, source in cell_kinds.components(path):
            kind, origin = cell_kinds.classify(name, master, source)
            if kind is None:
                raise ValueError(f"{name} ({master}) matches no rule of cell_kinds")
            placed += kind not in cell_kinds.OUTSIDE_TOTAL
        share = len(rows) / placed if placed else 0.0
        kinds = {row["kind"] for row in rows}
        good = SPARE_SHARE[0] <= share <= SPARE_SHARE[1] and SPARE_KINDS <= kinds
        text = f"{len(rows)} of {placed} placed cells, {100 * share:.1f}%"
        missing = sorted(SPARE_KINDS - kinds)
        if missing:
            text += f", no {', '.join(missing)}"
        if half_free:
            scarce = []
            for kind in sorted(kinds - {"tielo", "tiehi"}):
                total = sum(1 for row in rows if row["kind"] == kind)
                free = sum(1 for row in rows if row["kind"] == kind and row["state"] == "free")
                if 2 * free < total:
                    scarce.append(f"{kind} {free} of {total}")
            used = sum(1 for row in rows if row["state"] == "used")
            text += f", {used} used" + (f", under half free: {'; '.join(scarce)}" if scarce else ", half or more of each kind free")
            good = good and not scarce
        return text, good, run
    return measure


def partition_boxes(layout, sizes):
    boxes = {}
    for name, (master, place) in layout["components"].items():
        if master in ("rsp_bank", "rsp_cseq"):
            if not place:
                raise ValueError(f"{name} is not placed")
            if master not in sizes:
                raise Missing(f"no abstract of {master}")
            width, height = sizes[master]
            if place[2] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (place[0], place[1], place[0] + width, place[1] + height)
    if len(boxes) != 5:
        raise ValueError(f"{len(boxes)} partitions placed, 5 expected")
    return boxes


# Channels: the gap between two partitions that face each other over a
# stretch with no third partition between them.
def channels(boxes):
    found = []
    for (a, box_a), (b, box_b) in combinations(sorted(boxes.items()), 2):
        for axis in (0, 1):
            other = 1 - axis
            low = max(box_a[other], box_b[other])
            high = min(box_a[other + 2], box_b[other + 2])
            if high <= low:
                continue
            first, second = (box_a, box_b) if box_a[axis] <= box_b[axis] else (box_b, box_a)
            gap = second[axis] - first[axis + 2]
            if gap < 0:
                continue
            between = any(box[axis] >= first[axis + 2] and box[axis + 2] <= second[axis]
                          and box[other] < high and box[other + 2] > low
                          for name, box in boxes.items() if box not in (box_a, box_b))
            if not between:
                found.append((f"{a} to {b}", gap))
    return found


# Longest core_clk chain of the top, from the table that the scan shift
# check traced in the final netlists; a load takes one shift cycle a flop.
def longest_chain(path):
    def measure():
        run = run_of(path)
        lengths = {}
        for line in Path(path).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"line not understood: {line}")
            lengths[int(words[0])] = int(words[1])
        core = {chain: flops for chain, flops in lengths.items() if chain not in FABRIC_CHAINS}
        if len(core) != 23:
            raise ValueError(f"{len(core)} core_clk chains traced, 23 expected")
        chain = max(core, key=core.get)
        flops = core[chain]
        load_us = flops / SHIFT_MHZ
        return (f"{flops} flops (chain {chain}), load {load_us:.2f} us at {SHIFT_MHZ:.0f} MHz; "
                f"shortest {min(core.values())}"), flops <= CHAIN_MAX_FLOPS, run
    return measure


def unmeasured(problem):
    def measure():
        raise Missing(str(problem))
    return measure


def channel_row(label, gap, run):
    return lambda: (f"{gap:.2f} um", gap <= CHANNEL_MAX_UM + 1e-6, run)


def aspect(top_def):
    def measure():
        run = run_of(top_def)
        x0, y0, x1, y1 = read_def(top_def)["die"]
        ratio = (x1 - x0) / (y1 - y0)
        return f"{ratio:.3f}:1 ({x1 - x0:.1f} x {y1 - y0:.1f} um)", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE, run
    return measure


# The top's white space: the core less the partitions, the channels (the
# floorplan's placement blockages) and the top's own cells, fill left out.
def white_space(top_def, sizes, sites, blocks):
    def measure():
        run = run_of(top_def)
        layout = read_def(top_def)
        text = Path(top_def).read_text(errors="replace")
        scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if not section:
            raise ValueError("no channel blockages")
        channel = sum((int(x1) - int(x0)) * (int(y1) - int(y0)) / scale ** 2 for x0, y0, x1, y1 in
                      re.findall(r"PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)))
        partitions = own = 0.0
        for master, place in layout["components"].values():
            if master not in sizes:
                raise ValueError(f"no LEF size for {master}")
            area = sizes[master][0] * sizes[master][1]
            if master in blocks:
                partitions += area
            elif not master.startswith("FILLER"):
                own += area
        core = core_area(layout, sizes, sites, blocks)
        left = core - partitions - channel - own
        return (f"{left:.0f} um2 of {core:.0f} um2 core ({100 * left / core:.1f}%); partitions {partitions:.0f}, "
                f"channels {channel:.0f}, own cells {own:.0f} um2"), True, run
    return measure


def read_clocks(path):
    clocks = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["clock"] and len(words) == 7:
            clocks[(words[1], words[2])] = (int(words[3]), float(words[4]), float(words[5]), float(words[6]))
    if not clocks:
        raise Missing(f"{path} holds no clock arrivals (no clock tree yet, or a run with ideal clocks)")
    return clocks


def clock_row(path, level, clock):
    def measure():
        run = run_of(path)
        clocks = read_clocks(path)
        if (level, clock) not in clocks:
            raise Missing(f"{path} has no {clock} registers at {level}")
        count, low, high, mean = clocks[(level, clock)]
        return f"insertion {mean:.1f} ps (spread {high - low:.1f} ps, {count} registers)", True, run
    return measure


def partition_skew_row(path, level):
    def measure():
        run = run_of(path)
        clocks = read_clocks(path)
        if (level, "core_clk") not in clocks or ("top", "core_clk") not in clocks:
            raise Missing(f"{path} has no core_clk registers at {level} or the top")
        difference = clocks[(level, "core_clk")][3] - clocks[("top", "core_clk")][3]
        return f"{difference:+.1f} ps", abs(difference) <= PARTITION_SKEW_MAX_PS, run
    return measure


def bench_runs(logs):
    runs = {}
    for entry in logs:
        test, _, path = entry.partition("=")
        if not Path(path).is_file():
            runs[test] = (path, "no log", {})
            continue
        text = Path(path).read_text(errors="replace")
        verdict = "BENCH PASS" if re.search(r"^BENCH PASS$", text, re.M) else "BENCH FAIL"
        figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-+0-9.eE]+)\s*$", text, re.M)}
        runs[test] = (path, verdict, figures)
    return runs


def bench_row(test, path, verdict):
    def measure():
        if verdict == "no log":
            raise Missing(f"no log {path} of the testbench run {test}")
        return verdict, verdict == "BENCH PASS", f"test={test}, {run_of(path)}"
    return measure


# The worst value over the runs that print the figure, as sign-off takes it
def figure_row(runs, name, worst, bound, unit):
    def measure():
        found = [(figures[name], test, path, verdict) for test, (path, verdict, figures) in runs.items()
                 if name in figures]
        if not found:
            raise Missing(f"no testbench run printed FIGURE {name}")
        value, test, path, verdict = worst(found, key=lambda entry: entry[0])
        good = bound(value) and all(entry[3] == "BENCH PASS" for entry in found)
        return f"{value:g} {unit}", good, f"test={test}, {run_of(path)}, {verdict}"
    return measure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=NETLIST for the SLVT share")
    parser.add_argument("--synth", action="append", default=[], help="LEVEL=NETLIST of synthesis")
    parser.add_argument("--floorplan", action="append", default=[], help="LEVEL=DEF of the floorplan")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--top-def", default="")
    parser.add_argument("--flat", default="", help="results of flat timing, func mode at the slow corner")
    parser.add_argument("--bench", action="append", default=[], help="TEST=LOG of a testbench run")
    parser.add_argument("--scan", default="", help="chain table of the top's scan shift check")
    parser.add_argument("--spares", action="append", default=[], help="LEVEL=DEF of a final layout")
    parser.add_argument("--spares-half-free", action="append", default=[], help="a level whose spares must stay half free")
    parser.add_argument("--table", default="")
    parser.add_argument("--run", default="", help="the run that the table records, for its heading")
    parser.add_argument("--pending", default="", help="list of open items; a row keyed target/ROW/LEVEL is a listed miss")
    args = parser.parse_args()

    table = Table()
    try:
        sizes, sites, blocks = lef_sizes(args.lef)
    except Missing as problem:
        print(f"FAIL {problem}")
        print("targets: could not run")
        return 2

    for entry in args.netlist:
        level, _, path = entry.partition("=")
        table.add("SLVT share", level, f"at most {100 * SLVT_SHARE_MAX:.0f}% of cells", slvt(path), path)

    synth = dict(entry.partition("=")[::2] for entry in args.synth)
    floorplans = dict(entry.partition("=")[::2] for entry in args.floorplan)
    for level, target in START_UTILIZATION.items():
        table.add("utilization at start", level, f"{100 * target:.0f}%",
                  start_utilization(level, synth.get(level, ""), floorplans.get(level, ""), sizes, sites, blocks), level)

    for level, clock in (("top", "core_clk"), ("top", "fab_clk"), ("u_bank0", "core_clk"), ("u_bank1", "core_clk"),
                         ("u_bank2", "core_clk"), ("u_bank3", "core_clk"), ("u_cseq", "core_clk")):
        table.add(f"clock insertion and skew ({clock})", level, "recorded", clock_row(args.flat, level, clock), args.flat)
    for level in ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_cseq"):
        table.add("clock skew to the top's registers", level, f"within {PARTITION_SKEW_MAX_PS:.0f} ps",
                  partition_skew_row(args.flat, level), args.flat)

    try:
        run = run_of(args.top_def)
        boxes = partition_boxes(read_def(args.top_def), sizes)
        for label, gap in channels(boxes):
            table.add("channel width", label, f"at most {CHANNEL_MAX_UM:.0f} um", channel_row(label, gap, run), run)
    except (Missing, ValueError, OSError) as problem:
        table.add("channel width", "rsp_top", f"at most {CHANNEL_MAX_UM:.0f} um", unmeasured(problem), args.top_def)
    table.add("aspect ratio", "rsp_top", f"about {ASPECT_RATIO}:1 (within {ASPECT_TOLERANCE})", aspect(args.top_def),
              args.top_def)

    table.add("white space", "rsp_top", "recorded", white_space(args.top_def, sizes, sites, blocks), args.top_def)
    for entry in args.spares:
        level, _, path = entry.partition("=")
        target = f"{100 * SPARE_SHARE[0]:.0f} to {100 * SPARE_SHARE[1]:.0f}% of placed cells, every kind"
        if level in args.spares_half_free:
            target += ", half of each kind free"
        table.add("spare cells", level, target, spares_row(path, level in args.spares_half_free), path)
    table.add("longest core_clk scan chain", "rsp_top", f"at most {CHAIN_MAX_FLOPS} flops", longest_chain(args.scan),
              args.scan)

    runs = bench_runs(args.bench)
    for test, (path, verdict, figures) in runs.items():
        table.add("testbench run", "rsp_top", "BENCH PASS", bench_row(test, path, verdict), path)
    table.add("descriptor to ACK", "rsp_top", f"at most {LATENCY_MAX_CYCLES} cycles",
              figure_row(runs, "ack_latency_cycles", max, lambda v: v <= LATENCY_MAX_CYCLES, "cycles"), "bench")
    table.add("descriptor rate", "rsp_top", f"at least {RATE_MIN_MPPS:.0f} Mpps",
              figure_row(runs, "rx_mpps", min, lambda v: v >= RATE_MIN_MPPS, "Mpps"), "bench")
    table.add("ACK rate", "rsp_top", f"at least {RATE_MIN_MPPS:.0f} Mpps",
              figure_row(runs, "ack_mpps", min, lambda v: v >= RATE_MIN_MPPS, "Mpps"), "bench")

    # A miss that the list of open items names stands as listed, with its
    # reason; a listed row that no longer fails is an error.
    listed = read_pending(args.pending) if args.pending else {}
    stale = []
    for key in listed:
        rows = [index for index, row in enumerate(table.rows) if row_key(row) == key]
        if not rows or any(table.rows[index][5] != "FAIL" for index in rows):
            stale.append(key)
        for index in rows:
            if table.rows[index][5] == "FAIL":
                table.rows[index] = table.rows[index][:5] + ("listed",)

    text = table.rst()
    print(text)
    for key, reason in listed.items():
        print(f"listed {key}: {reason}")
    if stale:
        print(f"targets: listed but not failing: {', '.join(stale)}")
        return 1
    if args.table:
        Path(args.table).parent.mkdir(parents=True, exist_ok=True)
        origin = f" in {args.run}" if args.run else ""
        Path(args.table).write_text(f"Targets\n=======\n\nThis table is generated by scripts/targets.py (make targets){origin}.\n\n"
                                    + text + "\n")
    failed = sum(row[5] == "FAIL" for row in table.rows)
    missing = sum(row[5] == "missing" for row in table.rows)
    print(f"targets: {len(table.rows)} rows, {failed} failed, {missing} not measured")
    if failed:
        return 1
    return 2 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
