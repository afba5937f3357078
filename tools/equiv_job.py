#!/usr/bin/env python3
"""Write the eqcheck job file that proves a netlist against the reference of gatesyn ref."""

import argparse
import sys
from pathlib import Path


def quoted(text: str) -> str:
    return "'" + text.replace("'", "''") + "'"


def word_list(items: list[str]) -> str:
    return "[" + ", ".join(quoted(item) for item in items) + "]"


# The first comment lines of hints.lec name the keys that a job with these hints needs,
# as "# the job needs KEY: VALUE".
def keys_from_hints(hints: Path) -> list[tuple[str, str]]:
    keys = []
    for line in (hints / "hints.lec").read_text().splitlines():
        if not line.startswith("#"):
            break
        text = line.lstrip("#").strip()
        if text.startswith("the job needs "):
            key, _, value = text[len("the job needs "):].partition(":")
            keys.append((key.strip(), value.strip()))
    return keys


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ref", required=True, help="reference, relative to the job folder")
    parser.add_argument("--netlist", required=True, help="netlist, relative to the job folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, once a file")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0 or NAME=1")
    parser.add_argument("--reset", action="append", default=[], help="NAME=0 or NAME=1, the asserted level")
    parser.add_argument("--reset-cycles", type=int, default=0)
    parser.add_argument("--ignored-cell", action="append", default=[])
    parser.add_argument("--hints", help="folder of the synthesis hints, relative to the job folder")
    parser.add_argument("--golden-x", default="free", choices=["free", "dont_care"])
    parser.add_argument("--budget-wall-s", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--report", default="report.json")
    parser.add_argument("--log", default="eqcheck.log")
    parser.add_argument("--root", default=".", help="the job folder, to check that the inputs lie in it")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    root = Path(args.root)
    inputs = [args.ref, args.ref + ".boxes", args.netlist]
    for name in inputs:
        if not (root / name).is_file():
            print(f"equiv_job.py: missing input {root / name}", file=sys.stderr)
            return 1
    for name in args.lib:
        if not Path(name).is_file():
            print(f"equiv_job.py: missing library {name}", file=sys.stderr)
            return 1
    if not args.lib or not args.clock:
        print("equiv_job.py: a job needs its libraries and every clock", file=sys.stderr)
        return 1

    levels = {}
    for item in args.constant + args.reset:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            print(f"equiv_job.py: {item} is not NAME=0 or NAME=1", file=sys.stderr)
            return 1
        levels[item] = (name, value)
    constants = dict(levels[item] for item in args.constant)
    resets = dict(levels[item] for item in args.reset)

    job = {
        "verilog_design1_top": quoted(args.top),
        "verilog_design2_top": quoted(args.top),
        "liberty_files": word_list(args.lib),
        "mode": "replace",
        "golden_x": args.golden_x,
        "coarse_cells": "true",
        "clock": word_list(args.clock),
    }

    # Two asynchronous clocks: crossings and glitches are left to the crossing check.
    if len(args.clock) > 1:
        job["control_rule"] = "off"

    if constants:
        job["constants"] = "{" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}"

    # The registers start from the state that the resets give, held for the specified length.
    if resets:
        job["reset"] = "{" + ", ".join(f"{name}: {value}" for name, value in resets.items()) + "}"
        job["reset_cycles"] = str(args.reset_cycles)
    if args.ignored_cell:
        job["ignored_cells"] = word_list(args.ignored_cell)

    if args.hints:
        hints = root / args.hints
        if not (hints / "hints.lec").is_file():
            print(f"equiv_job.py: {hints} holds no hints.lec", file=sys.stderr)
            return 1
        job["hints"] = word_list([args.hints])
        for key, value in keys_from_hints(hints):
            job[key] = value

    job["budget_wall_s"] = str(args.budget_wall_s)
    job["threads"] = str(args.threads)
    job["report_json"] = quoted(args.report)
    job["log_file"] = quoted(args.log)

    lines = [
        "input_paths:",
        f"  - {word_list([args.ref, args.ref + '.boxes'])}",
        f"  - {word_list([args.netlist, args.ref + '.boxes'])}",
    ]
    lines += [f"{key}: {value}" for key, value in job.items()]

    Path(args.output).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
