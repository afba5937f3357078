#!/usr/bin/env python3
"""Skew, insertion delay and port-register arrivals of each clock at the slow and fast corners,
from the tables that scripts/clock_tree.tcl writes, and the clock-path slew limit of the SDC."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def fail(message: str) -> int:
    print(f"clock_tree: FAIL {message}")
    return 1


def clock_path_limits(sdc_files) -> list:
    """Every set_max_transition with -clock_path, as file:line."""
    found = []
    for path in sdc_files:
        text = Path(path).read_text().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            command = line.split("#", 1)[0]
            if re.search(r"\bset_max_transition\b", command) and "-clock_path" in command:
                found.append(f"{path}:{number}")
    return found


def read_table(path: Path):
    sinks = defaultdict(lambda: defaultdict(list))
    parasitics = None
    corner = None
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "ERROR":
            raise ValueError(f"{path}: {line}")
        if words[0] == "PARASITICS" and len(words) >= 2:
            parasitics = " ".join(words[1:])
        elif words[0] == "SINK" and len(words) == 6:
            corner = words[1]
            sinks[words[2]][words[3]].append((float(words[4]), words[5]))
        elif words[0] == "END" and len(words) == 2:
            corner = words[1]
            ended = True
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not ended or parasitics is None or not sinks:
        raise ValueError(f"{path} is incomplete")
    return corner, parasitics, sinks


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", type=Path, nargs="+", required=True)
    parser.add_argument("--sdc", type=Path, nargs="+", required=True)
    parser.add_argument("--period", nargs="+", required=True, help="CLOCK=PS of the functional mode")
    parser.add_argument("--port-pct", type=float, default=5.0)
    parser.add_argument("--require-spef", action="store_true", help="the final layout: estimated parasitics fail")
    parser.add_argument("--lanes", type=int, help="the level's lane count: five macro clock pins a lane")
    parser.add_argument("--make-bad", type=Path, metavar="DIR", help="copy the SDC files there, the first with a clock-path slew limit")
    args = parser.parse_args()

    if args.make_bad:
        args.make_bad.mkdir(parents=True, exist_ok=True)
        for index, path in enumerate(args.sdc):
            text = path.read_text()
            if index == 0:
                text += "\nset_max_transition -clock_path 60 [all_clocks]\n"
            (args.make_bad / path.name).write_text(text)
        print(f"clock_tree: wrote {args.make_bad}/{args.sdc[0].name} with set_max_transition -clock_path 60 [all_clocks]")
        return 0

    for path in [*args.tables, *args.sdc]:
        if not path.is_file():
            return fail(f"missing file {path}")
    periods = {}
    for item in args.period:
        name, _, value = item.partition("=")
        try:
            periods[name] = float(value)
        except ValueError:
            return fail(f"unparsed period {item}")

    corners = {}
    for path in args.tables:
        try:
            corner, parasitics, sinks = read_table(path)
        except ValueError as error:
            return fail(str(error))
        corners[corner] = (parasitics, sinks)
    if sorted(corners) != ["fast", "slow"]:
        return fail(f"tables of corners {sorted(corners)}, not slow and fast")
    if args.lanes is not None:
        for corner, (_, sinks) in corners.items():
            pins = sum(len(kinds.get("macro", [])) for kinds in sinks.values())
            if pins != 5 * args.lanes:
                return fail(f"{pins} macro clock pins at the {corner} corner, not five for each of {args.lanes} lanes")
    estimated = [corner for corner, (parasitics, _) in corners.items() if parasitics == "estimated"]
    if estimated and args.require_spef:
        return fail(f"parasitics estimated, not extracted, at {', '.join(estimated)}")

    header = f"{'clock':<9} {'corner':<6} {'sinks':>6} {'insertion min/mean/max ps':>26} {'skew ps':>8} " \
             f"{'macros from mean ps':>20} {'port regs':>9} {'worst from mean ps':>19} {'5% of period':>12}"
    print(header)
    notes = []
    for clock in sorted(periods):
        for corner in ("slow", "fast"):
            sinks = corners[corner][1].get(clock)
            if not sinks:
                return fail(f"no sinks of {clock} at the {corner} corner")
            registers = sinks.get("register", []) + sinks.get("port", [])
            if not registers:
                return fail(f"no registers on {clock} at the {corner} corner")
            times = [time for time, _ in registers]
            mean = sum(times) / len(times)
            macros = [time - mean for time, _ in sinks.get("macro", [])]
            macro_text = f"{min(macros):+.1f}..{max(macros):+.1f}" if macros else "-"
            ports = sinks.get("port", [])
            window = args.port_pct / 100.0 * periods[clock]
            if ports:
                worst_time, worst_name = max(ports, key=lambda item: abs(item[0] - mean))
                worst = worst_time - mean
                worst_text = f"{worst:+.1f}"
                if abs(worst) > window:
                    notes.append(f"{clock} {corner}: port register {worst_name} is {worst:+.1f} ps from the mean")
            else:
                worst_text = "-"
            insertion = f"{min(times):.1f}/{mean:.1f}/{max(times):.1f}"
            print(f"{clock:<9} {corner:<6} {len(times) + len(macros):>6} {insertion:>26} {max(times) - min(times):>8.1f} "
                  f"{macro_text:>20} {len(ports):>9} {worst_text:>19} {window:>12.1f}")
    for note in notes:
        print(f"  {note}")
    print("Skew is the spread of register arrivals; arrivals are the mean of early and late, so the 5% derates cancel.")
    print("Port-register offsets are reported here; sign-off's own clock check judges them.")
    parasitics = ", ".join(f"{corner}: {corners[corner][0]}" for corner in ("slow", "fast"))

    # Clock-path slew
    limits = clock_path_limits(args.sdc)
    sdc_names = " ".join(str(path) for path in args.sdc)
    if limits:
        return fail(f"{', '.join(limits)} limits the slew on clock paths, which this script does not measure; "
                    "the slew at every pin of the tree must be read at each corner and mode")
    print(f"clock-path slew: not applicable, no set_max_transition -clock_path in {sdc_names}")

    stage = "estimated parasitics, before routing" if estimated else "extracted parasitics"
    print(f"clock_tree: PASS {len(periods)} clocks at 2 corners reported ({stage}; {parasitics}); "
          f"no clock-path slew limit in the constraints")
    return 0


if __name__ == "__main__":
    sys.exit(main())
