#!/usr/bin/env python3
"""Placement density by region of the placed DEF: decode channel, symbol-table columns,
back channel and output section. Density is standard-cell area over the region's area
less its macros."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from def_layout import box_of, lef_sizes, read_def  # noqa: E402


def overlap(a, b) -> float:
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--macros", required=True, help="input buffer, symbol table and output buffer masters")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    sizes = lef_sizes(args.lefs.split())
    input_buffer, symbol_table, output_buffer = args.macros.split()
    side = max(x for x, _ in layout.die)
    half = sorted({x for x, _ in layout.die})[1]

    macros = {name: box_of(c, sizes) for name, c in layout.components.items() if c.master in (input_buffer, symbol_table, output_buffer)}
    by_master = lambda master: [macros[n] for n, c in layout.components.items() if c.master == master]  # noqa: E731
    decode_left = max(box[2] for box in by_master(input_buffer))
    table_left = min(box[0] for box in by_master(symbol_table))
    table_right = max(box[2] for box in by_master(symbol_table))

    regions = {
        "decode channel": (decode_left, 0.0, table_left, side),
        "symbol-table columns": (table_left, 0.0, table_right, side),
        "back channel": (table_right, 0.0, half, side),
        "output section": (half, 0.0, side, half),
    }

    print(f"{'region':<22} {'x from':>7} {'x to':>7} {'free um2':>9} {'cells um2':>9} {'density':>8}")
    for label, region in regions.items():
        free = overlap(region, region) - sum(overlap(region, box) for box in macros.values())
        cells = 0.0
        for name, component in layout.components.items():
            if name in macros or component.master not in sizes:
                continue
            box = box_of(component, sizes)
            centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if region[0] <= centre_x < region[2] and region[1] <= centre_y < region[3]:
                cells += (box[2] - box[0]) * (box[3] - box[1])
        print(f"{label:<22} {region[0]:7.2f} {region[2]:7.2f} {free:9.1f} {cells:9.1f} {100 * cells / free:7.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
