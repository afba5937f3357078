#!/usr/bin/env python3
"""Outline of the L-shaped block from its side S, and the side that the synthesized area asks for.

The die is a square of side S with its north-east quarter removed. The free area is the L's
area less the macros', and the standard cells are to fill CELL_UTILIZATION_PCT of it.
"""

import argparse
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist_cells import count_cells, lef_sizes  # noqa: E402

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054


def snap_up(value: float, step: float) -> float:
    return math.ceil(round(value / step, 6)) * step


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="dcmp")
    parser.add_argument("--side", required=True, help="side S in um, or 'auto' for the synthesized area's")
    parser.add_argument("--margin", type=float, required=True, help="core inset from the die in um")
    parser.add_argument("--target-pct", type=float, required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--cell-area", type=float,
                        help="routed standard-cell area in um2 (taps and buffers in, fill out), in place of the netlist's")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lefs.split())
    counts = count_cells(args.netlist, args.top)
    macros = set(args.macros.split())
    missing = sorted(cell for cell in counts if cell not in sizes)
    if missing:
        print(f"FAIL no LEF size for {', '.join(missing)}")
        return 1
    cell_area = sum(n * sizes[c][0] * sizes[c][1] for c, n in counts.items() if c not in macros)
    if args.cell_area is not None:
        cell_area = args.cell_area
    macro_area = sum(n * sizes[c][0] * sizes[c][1] for c, n in counts.items() if c in macros)

    # The L is three quarters of the square; cells fill the target share of what macros leave.
    wanted_side = math.sqrt((cell_area / (args.target_pct / 100.0) + macro_area) / 0.75)
    side = wanted_side if args.side == "auto" else float(args.side)

    # Half the side goes onto the row and site grids, so that the notch edges fall on row and site edges.
    half = snap_up(side / 2.0, ROW_HEIGHT)
    half = snap_up(half, SITE_WIDTH) if abs(round(half / SITE_WIDTH) * SITE_WIDTH - half) > 1e-6 else half
    # From a routed layout's area the grid step below can land nearer the target than the one above.
    if args.side == "auto" and args.cell_area is not None:
        lower = half - ROW_HEIGHT
        for candidate in (lower, half):
            free = 0.75 * (2.0 * candidate) ** 2 - macro_area
            print(f"side_candidate_um    {2.0 * candidate:10.2f}  utilization {100.0 * cell_area / free:5.2f}%")
        utilization = lambda h: 100.0 * cell_area / (0.75 * (2.0 * h) ** 2 - macro_area)  # noqa: E731
        half = min((lower, half), key=lambda h: abs(utilization(h) - args.target_pct))
    side = 2.0 * half
    margin = snap_up(args.margin, ROW_HEIGHT)

    l_area = 0.75 * side * side
    free_area = l_area - macro_area
    print(f"cell_area_um2        {cell_area:10.1f}")
    print(f"macro_area_um2       {macro_area:10.1f}")
    print(f"side_wanted_um       {wanted_side:10.2f}  (cells at {args.target_pct:.0f}% of the free area)")
    print(f"side_um              {side:10.2f}")
    print(f"l_area_um2           {l_area:10.1f}")
    print(f"free_area_um2        {free_area:10.1f}")
    label = "synth_utilization" if args.cell_area is None else "utilization"
    print(f"{label:<20} {100.0 * cell_area / free_area:10.1f}%")

    die = [(0, 0), (side, 0), (side, half), (half, half), (half, side), (0, side)]
    core = [
        (margin, margin),
        (side - margin, margin),
        (side - margin, half - margin),
        (half - margin, half - margin),
        (half - margin, side - margin),
        (margin, side - margin),
    ]

    def flat(points):
        return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)

    args.out.write_text(
        "# Written by flow/outline.py\n"
        f"set outline_side {side:.3f}\n"
        f"set outline_half {half:.3f}\n"
        f"set core_margin {margin:.3f}\n"
        f"set die_polygon {{{flat(die)}}}\n"
        f"set core_polygon {{{flat(core)}}}\n"
        f"set synth_cell_area {cell_area:.1f}\n"
    )
    return 0


if __name__ == "__main__":
    sys.exit(main())
