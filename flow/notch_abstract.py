#!/usr/bin/env python3
"""Block abstract with the L outline: the layout tool's abstract, its obstructions cut to the L.

The tool blocks each layer over the whole bounding box, notch included. Here every layer is
blocked over the L alone, M8 and M9 are left open on the tracks of the block's own supply
straps so that the chip's mesh can continue them, and the L goes out as an OVERLAP polygon.
"""

import argparse
import re
import sys
from pathlib import Path

# Layers on which the block's supply straps are its pins: M8 runs east to west, M9 south to north.
STRAP_LAYERS = {"M8": "horizontal", "M9": "vertical"}


def die_polygon(def_file: Path):
    text = def_file.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    if not units or not die:
        raise SystemExit(f"FAIL {def_file}: no UNITS or DIEAREA")
    scale = 1.0 / float(units.group(1))
    return [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]


def l_sides(points):
    values = sorted({round(v, 4) for point in points for v in point})
    if len(points) != 6 or len(values) != 3 or values[0] != 0:
        raise SystemExit(f"FAIL die polygon {points} is not the L")
    return values[2], values[1]


def supply_straps(macro_text: str) -> dict:
    """Rectangles of the VDD and VSS pins, by layer."""
    straps = {}
    for pin in re.finditer(r"^\s*PIN\s+(VDD|VSS)\b(.*?)^\s*END\s+\1\b", macro_text, re.M | re.S):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 5 and words[0] == "RECT" and layer:
                straps.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
    return straps


def gaps(low: float, high: float, bands) -> list:
    """Parts of [low, high] that no band covers."""
    free = []
    position = low
    for start, end in sorted(bands):
        if end <= position or start >= high:
            continue
        if start > position:
            free.append((position, start))
        position = max(position, end)
    if position < high:
        free.append((position, high))
    return free


def open_tracks(layer: str, straps, side: float, half: float) -> list:
    """The L less the straps' tracks, as rectangles (x0, y0, x1, y1)."""
    boxes = []
    if STRAP_LAYERS[layer] == "vertical":
        # West arm at full height, east arm below the notch
        for x0, y0, x1, y1 in ((0.0, 0.0, half, side), (half, 0.0, side, half)):
            bands = [(sx0, sx1) for sx0, _, sx1, _ in straps]
            boxes += [(a, y0, b, y1) for a, b in gaps(x0, x1, bands)]
    else:
        # South arm at full width, north-west arm above it
        for x0, y0, x1, y1 in ((0.0, 0.0, side, half), (0.0, half, half, side)):
            bands = [(sy0, sy1) for _, sy0, _, sy1 in straps]
            boxes += [(x0, a, x1, b) for a, b in gaps(y0, y1, bands)]
    return boxes


def number(value: float) -> str:
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, required=True, help="the layout tool's abstract")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the final DEF, for the outline")
    parser.add_argument("--top", default="dcmp")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    text = args.lef.read_text()
    macro = re.search(rf"^MACRO {re.escape(args.top)}\n(.*?)^END {re.escape(args.top)}\n", text, re.M | re.S)
    if not macro:
        raise SystemExit(f"FAIL {args.lef}: no MACRO {args.top}")
    body = macro.group(1)
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\n", body, re.M | re.S)
    if not obs:
        raise SystemExit(f"FAIL {args.lef}: no OBS section")
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*;", obs.group(1), re.M)
    if not layers:
        raise SystemExit(f"FAIL {args.lef}: OBS names no layer")

    points = die_polygon(args.def_file)
    side, half = l_sides(points)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size or abs(float(size.group(1)) - side) > 1e-3 or abs(float(size.group(2)) - side) > 1e-3:
        raise SystemExit(f"FAIL {args.lef}: SIZE does not match the DEF's die of side {side}")
    straps = supply_straps(body)
    missing = [layer for layer in STRAP_LAYERS if layer in layers and not straps.get(layer)]
    if missing:
        raise SystemExit(f"FAIL {args.lef}: no supply strap on {', '.join(missing)}")

    outline = " ".join(f"{number(x)} {number(y)}" for x, y in points)
    lines = ["  OBS"]
    for layer in layers:
        lines.append(f"    LAYER {layer} ;")
        if layer in STRAP_LAYERS:
            for x0, y0, x1, y1 in open_tracks(layer, straps[layer], side, half):
                lines.append(f"      RECT {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;")
        else:
            lines.append(f"      POLYGON {outline} ;")
    # The kit's technology LEF has its OVERLAP layer commented out. A reader that lacks the
    # layer drops this last entry with a warning and keeps every obstruction above.
    lines.append("    LAYER OVERLAP ;")
    lines.append(f"      POLYGON {outline} ;")
    lines.append("  END")

    new_body = body[: obs.start()] + "\n".join(lines) + "\n" + body[obs.end():]
    header = text[: macro.start()]
    header = re.sub(r"^#.*\n", "", header, flags=re.M)
    result = (f"# Abstract of {args.top} with its L outline, written by flow/notch_abstract.py from the\n"
              f"# layout tool's abstract ({args.lef.name}) and the outline of {args.def_file.name}.\n"
              + header + f"MACRO {args.top}\n" + new_body + f"END {args.top}\n" + text[macro.end():])
    args.out.write_text(result)
    print(f"{args.out}: {len(layers)} layers cut to the L, supply tracks open on "
          f"{', '.join(f'{layer} ({len(straps.get(layer, []))} straps)' for layer in STRAP_LAYERS)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
