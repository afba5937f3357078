#!/usr/bin/env python3
"""Cell counts of the synthesized netlist: flops, clock gates, macros and the Vt mix."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist_cells import count_cells, threshold_of  # noqa: E402


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", default="")
    parser.add_argument("--slvt-limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = count_cells(args.netlist, args.top)
    macros = set(args.macros.split())
    if not counts:
        print(f"FAIL no cells found in module {args.top} of {args.netlist}")
        return 1

    cells = sum(n for cell, n in counts.items() if cell not in macros)
    flops = sum(n for cell, n in counts.items() if cell.startswith(("DFF", "SDF")))
    gates = sum(n for cell, n in counts.items() if cell.startswith("ICG"))
    macro_count = sum(n for cell, n in counts.items() if cell in macros)
    by_threshold: Counter = Counter()
    for cell, n in counts.items():
        if cell not in macros:
            by_threshold[threshold_of(cell)] += n

    print(f"netlist      {args.netlist}")
    print(f"cells        {cells}")
    print(f"flops        {flops}")
    print(f"clock_gates  {gates}")
    print(f"macros       {macro_count}")
    for flavour in ("LVT", "RVT", "SLVT", "other"):
        share = 100.0 * by_threshold[flavour] / cells
        print(f"{flavour:<12} {by_threshold[flavour]:>7}  {share:5.1f}%")
    for cell in sorted(c for c in counts if c.startswith(("DFF", "SDF", "ICG"))):
        print(f"  {cell:<28} {counts[cell]}")

    slvt_share = 100.0 * by_threshold["SLVT"] / cells
    slvt_flops = sum(n for cell, n in counts.items() if cell.startswith(("DFF", "SDF", "ICG")) and cell.endswith("_SL"))
    failed = False
    if slvt_share >= args.slvt_limit:
        print(f"FAIL SLVT share {slvt_share:.1f}% is not under {args.slvt_limit}%")
        failed = True
    if slvt_flops:
        print(f"FAIL {slvt_flops} flops or clock gates are SLVT")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
