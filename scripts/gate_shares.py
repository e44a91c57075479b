#!/usr/bin/env python3
"""Clock gates of a level: the flops and SRAM clock pins behind each, and the share of time its enable is high."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import BUFFER, INVERTER, CannotRun, Reader  # noqa: E402

GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
SRAM_CLOCK_PINS = {"clk", "rclk", "wclk"}
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    rates = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        # the file ends with the commands that apply the figures
        if line.startswith("foreach ") and rates:
            break
        match = ACTIVITY.match(line)
        if not match:
            raise CannotRun(f"{path}:{number}: unparsed line")
        name = match.group(1).replace("\\", "")
        rates[name] = (float(match.group(2)), float(match.group(3)))
    if not rates:
        raise CannotRun(f"{path}: no activity")
    return rates


def load_pins(module):
    loads = {}
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(module.net(bit), []).append((master, name.lstrip("\\"), pin))
    return loads


def behind(net, loads, drives, seen):
    flops = 0
    sram_pins = 0
    for master, name, pin in loads.get(net, []):
        if pin == "CLK" and FLOP.match(master):
            flops += 1
        elif pin in SRAM_CLOCK_PINS and master.startswith("fake"):
            sram_pins += 1
        elif pin == "A" and name in drives and name not in seen:
            seen.add(name)
            more_flops, more_pins = behind(drives[name], loads, drives, seen)
            flops += more_flops
            sram_pins += more_pins
    return flops, sram_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--activity", required=True, help="the workload's activity.tcl from a sign-off run")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        for path in (args.netlist, args.activity):
            if not Path(path).is_file():
                raise CannotRun(f"missing {path}")
        modules = Reader(args.netlist).modules()
        if args.level not in modules:
            raise CannotRun(f"{args.netlist} holds no module {args.level}")
        module = modules[args.level]
        for left, right in module.assigns:
            for a, b in zip(left, right):
                module.join(a, b)
        loads = load_pins(module)
        drives = {}
        for master, name, pins in module.instances:
            if BUFFER.match(master) or INVERTER.match(master):
                out = pins.get("Y")
                if not out:
                    raise CannotRun(f"{name} ({master}) has no Y pin")
                drives[name.lstrip("\\")] = module.net(out[0])
        rates = read_activity(args.activity)
        total_flops = sum(1 for master, _, _ in module.instances if FLOP.match(master))
        rows = []
        for master, name, pins in module.instances:
            if not GATE.match(master):
                continue
            name = name.lstrip("\\")
            gated = pins.get("GCLK")
            if not gated:
                raise CannotRun(f"gate {name} has no GCLK pin")
            enable = rates.get(f"{name}.ENA")
            edges = rates.get(f"{name}.GCLK")
            source = rates.get(f"{name}.CLK")
            if enable is None or edges is None or source is None or source[0] <= 0:
                raise CannotRun(f"{args.activity}: no activity of {name}.ENA, .GCLK or .CLK")
            flops, sram_pins = behind(module.net(gated[0]), loads, drives, set())
            if flops + sram_pins == 0:
                raise CannotRun(f"gate {name} drives no flop or SRAM clock pin")
            rows.append((name, flops, sram_pins, enable[1], edges[0] / source[0]))
    except CannotRun as error:
        print(f"CANNOT RUN gate shares of {args.level}: {error}")
        return 2

    gated_flops = sum(row[1] for row in rows)
    lines = [f"# {args.level}: clock gates from {args.netlist}, enable shares from {args.activity}",
             "gate\tflops\tsram_clock_pins\tenable_high\tgated_clock_edges"]
    for name, flops, sram_pins, high, edges in sorted(rows):
        lines.append(f"{name}\t{flops}\t{sram_pins}\t{high:.4f}\t{edges:.4f}")
    share = gated_flops / total_flops if total_flops else 0.0
    summary = (f"{args.level}: {len(rows)} clock gates, {gated_flops} of {total_flops} flops "
               f"behind them ({100 * share:.1f}%), {sum(row[2] for row in rows)} SRAM clock pins")
    lines.append(f"# {summary}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
