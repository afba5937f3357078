#!/usr/bin/env python3
"""Writes the run-time copy of the fakeregfile_128x64 abstract with its M4 supply rails pulled in."""

import argparse
import re
from pathlib import Path

# The rails start here, where the abstract's M4 obstruction starts, and end as far from the east edge.
RAIL_INSET = 0.100


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.lef.read_text()
    width = float(re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", text, re.M)[1])
    changed = 0

    def pull_in(pin):
        nonlocal changed
        def rail(match):
            nonlocal changed
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            if x0 < RAIL_INSET and x1 > width - RAIL_INSET:
                changed += 1
                return f"RECT {RAIL_INSET:.3f} {y0:.3f} {width - RAIL_INSET:.3f} {y1:.3f} ;"
            return match[0]
        return re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", rail, pin[0])

    text = re.sub(r"^\s*PIN\s+(VDD|VSS)\b.*?^\s*END\s+\1\b", pull_in, text, flags=re.M | re.S)
    if not changed:
        raise SystemExit(f"FAIL no supply rail of {args.lef} was changed")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(f"# Written by flow/macro_views.py from {args.lef.name}: {changed} M4 supply rails pulled in\n" + text)
    print(f"{args.out}: {changed} supply rails pulled in to {RAIL_INSET} um")


if __name__ == "__main__":
    main()
