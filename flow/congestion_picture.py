#!/usr/bin/env python3
"""Draw the global route's usage over capacity by gcell as a PNG heat map."""

import argparse
import struct
import sys
import zlib
from pathlib import Path

# Colour stops of the map: share of capacity used, then red, green, blue
STOPS = [
    (0.0, (20, 30, 90)),
    (0.4, (30, 140, 200)),
    (0.7, (60, 190, 80)),
    (0.9, (240, 210, 40)),
    (1.0, (230, 40, 30)),
]
OUTSIDE = (235, 235, 235)


def colour(share: float) -> tuple:
    if share >= STOPS[-1][0]:
        return STOPS[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[0][1]


def inside(x: float, y: float, polygon: list) -> bool:
    crossings = False
    count = len(polygon)
    for k in range(count):
        (x0, y0), (x1, y1) = polygon[k], polygon[(k + 1) % count]
        if (y0 > y) != (y1 > y) and x < (x1 - x0) * (y - y0) / (y1 - y0) + x0:
            crossings = not crossings
    return crossings


def write_png(path: Path, width: int, height: int, rows: list) -> None:
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind: bytes, data: bytes) -> bytes:
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--usage", required=True, help="gcell table written by the routing stage")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=int, default=2, help="pixels per gcell")
    args = parser.parse_args()

    cells = {}
    corners = {}
    die = []
    columns = rows = 0
    for line in Path(args.usage).read_text().splitlines():
        if line.startswith("# die "):
            numbers = [float(word) for word in line.split()[2:]]
            die = list(zip(numbers[0::2], numbers[1::2]))
        if line.startswith("#") or not line.strip():
            continue
        i, j, x, y, usage, capacity = line.split()
        i, j = int(i), int(j)
        cells[i, j] = (float(usage), float(capacity))
        corners[i, j] = (float(x), float(y))
        columns = max(columns, i + 1)
        rows = max(rows, j + 1)
    if not cells or len(die) < 3:
        print(f"congestion_picture.py: no gcells or no die outline in {args.usage}", file=sys.stderr)
        return 1

    # Gcells whose centre lies outside the die outline (the notch of an L) are drawn grey.
    def centre(i: int, j: int) -> tuple:
        x0, y0 = corners[i, j]
        x1 = corners[i + 1, j][0] if (i + 1, j) in corners else 2 * x0 - corners[i - 1, j][0]
        y1 = corners[i, j + 1][1] if (i, j + 1) in corners else 2 * y0 - corners[i, j - 1][1]
        return (x0 + x1) / 2, (y0 + y1) / 2

    scale = args.scale
    pixels = []
    full = 0
    for j in reversed(range(rows)):
        row = []
        for i in range(columns):
            usage, capacity = cells.get((i, j), (0.0, 0.0))
            if capacity <= 0 or not inside(*centre(i, j), die):
                rgb = OUTSIDE
            else:
                share = usage / capacity
                full += share >= 1.0
                rgb = colour(share)
            row.extend(rgb * scale)
        pixels.extend([row] * scale)
    write_png(Path(args.out), columns * scale, rows * scale, pixels)
    print(f"{args.out}: {columns} x {rows} gcells, {full} at or over capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
