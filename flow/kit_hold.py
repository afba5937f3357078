#!/usr/bin/env python3
"""Hold constraints of the kit's flops at FF against typical, for the macros' hold margin."""

import argparse
import gzip
import re
import sys
from pathlib import Path


def read(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def group(text, start):
    """The braced group that opens at or after start."""
    first = text.index("{", start)
    depth = 0
    for index in range(first, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[first:index + 1]
    raise ValueError("unbalanced braces")


def hold_tables(text, cell, pin):
    match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), text)
    if not match:
        raise ValueError(f"no cell {cell}")
    body = group(text, match.end() - 1)
    match = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)" % re.escape(pin), body)
    if not match:
        raise ValueError(f"no pin {pin} on {cell}")
    body = group(body, match.end() - 1)
    tables = {}
    for timing in re.finditer(r"timing\s*\(\s*\)", body):
        arc = group(body, timing.end())
        if not re.search(r"timing_type\s*:\s*\"?hold_rising\"?", arc):
            continue
        for edge in ("rise_constraint", "fall_constraint"):
            found = re.search(edge + r"\s*\([^)]*\)\s*\{", arc)
            values = re.search(r"values\s*\((.*?)\)\s*;", group(arc, found.end() - 1), re.S).group(1)
            tables[edge] = [float(item) for item in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", values)]
    if len(tables) != 2:
        raise ValueError(f"no hold_rising tables on {cell}/{pin}")
    return tables


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()
    folder = Path(args.lib_dir)

    print(f"{'cell':22} {'pin':3} {'edge':4} {'TT max':>7} {'FF there':>8} {'ratio':>6} {'points FF>TT':>12} {'TT max there':>12}")
    for vt in ("RVT", "LVT"):
        typical = read(folder / f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
        fast = read(folder / f"asap7sc7p5t_SEQ_{vt}_FF_nldm_220123.lib")
        for cell, pin in ((f"DFFHQNx1_ASAP7_75t_{vt[0]}", "D"), (f"SDFHx1_ASAP7_75t_{vt[0]}", "D"),
                          (f"SDFHx1_ASAP7_75t_{vt[0]}", "SI")):
            slow_tables = hold_tables(typical, cell, pin)
            fast_tables = hold_tables(fast, cell, pin)
            for edge in ("rise_constraint", "fall_constraint"):
                tt, ff = slow_tables[edge], fast_tables[edge]
                top = max(range(len(tt)), key=lambda index: tt[index])
                growing = [index for index in range(len(tt)) if ff[index] > tt[index]]
                largest = max((tt[index] for index in growing), default=float("nan"))
                ratio = ff[top] / tt[top] if tt[top] > 0 else float("nan")
                print(f"{cell:22} {pin:3} {edge[:4]:4} {tt[top]:7.1f} {ff[top]:8.1f} {ratio:6.2f} "
                      f"{len(growing):12d} {largest:12.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
