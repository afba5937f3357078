#!/usr/bin/env python3
"""Pin order of the layout, read from its DEF: each signal port's edge, layer and place.

Pins are frozen at the floorplan, so the placed DEF and the final one give the same table.
"""

import argparse
import re
import sys
from pathlib import Path

# Edges of the L, each with the coordinate that runs along it. The notch edges face the
# neighbour's SRAM cluster and must stay empty.
EDGES = ["west", "south", "east", "notch_north", "notch_east", "north"]
NOTCH_EDGES = ["notch_north", "notch_east"]
TOLERANCE = 0.001


def read_pins(path: Path):
    """Die polygon in um and, for each signal pin, (name, direction, layer, box in um)."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1.0 / float(units.group(1))
    points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]

    found = []
    for entry in pins.group(1).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry)
        if not name or "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not direction or not shape or not place:
            raise ValueError(f"{path}: pin {name.group(1)} has no direction, shape or place")
        if place.group(3) != "N":
            raise ValueError(f"{path}: pin {name.group(1)} is in orientation {place.group(3)}, which this reader does not turn")
        layer = shape.group(1)
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        px, py = int(place.group(1)), int(place.group(2))
        box = ((px + x0) * scale, (py + y0) * scale, (px + x1) * scale, (py + y1) * scale)
        found.append((name.group(1), direction.group(1).lower(), layer, box))
    return points, found


def edge_of(box, side: float, half: float) -> str:
    x0, y0, x1, y1 = box
    if x0 < TOLERANCE:
        return "west"
    if y0 < TOLERANCE:
        return "south"
    if x1 > side - TOLERANCE and y1 <= half + TOLERANCE:
        return "east"
    if y1 > side - TOLERANCE and x1 <= half + TOLERANCE:
        return "north"
    if abs(y1 - half) < TOLERANCE and x0 >= half - TOLERANCE:
        return "notch_north"
    if abs(x1 - half) < TOLERANCE and y0 >= half - TOLERANCE:
        return "notch_east"
    return "inside"


def l_sides(points):
    """Side S and half side of the L, checked against the die polygon."""
    xs = sorted({round(x, 3) for x, _ in points})
    ys = sorted({round(y, 3) for _, y in points})
    if len(points) != 6 or xs[0] != 0 or ys[0] != 0 or len(xs) != 3 or xs != ys:
        raise ValueError(f"die polygon {points} is not the L with its north-east quarter removed")
    side, half = xs[2], xs[1]
    if (half, half) not in [(round(x, 3), round(y, 3)) for x, y in points]:
        raise ValueError(f"die polygon {points} has no inner corner at ({half}, {half})")
    return side, half


def table(points, pins):
    side, half = l_sides(points)
    rows = {edge: [] for edge in EDGES}
    misplaced = []
    for name, direction, layer, box in pins:
        edge = edge_of(box, side, half)
        if edge == "inside":
            misplaced.append(f"{name} at ({box[0]:.3f}, {box[1]:.3f}) lies on no edge")
            continue
        x = (box[0] + box[2]) / 2.0
        y = (box[1] + box[3]) / 2.0
        along = y if edge in ("west", "east", "notch_east") else x
        rows[edge].append((along, name, direction, layer, x, y))
    for edge in NOTCH_EDGES:
        for _, name, *_ in rows[edge]:
            misplaced.append(f"{name} lies on the notch edge {edge}")
    return side, half, rows, misplaced


# Test input: a copy of the DEF with one pin moved by a number of um along its edge.
def make_bad(path: Path, out: Path, pin: str, shift: float) -> None:
    text = path.read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    pattern = re.compile(rf"(-\s+{re.escape(pin)}\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)", re.S)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"FAIL pin {pin} not found in {path}")
    moved = int(match.group(4)) + round(shift * units)
    text = text[: match.start(4)] + str(moved) + text[match.end(4):]
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"{out}: pin {pin} moved by {shift} um in y")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--top", default="dcmp")
    parser.add_argument("--out", type=Path, help="CSV to write")
    parser.add_argument("--make-bad", type=Path, metavar="DEF", help="write a copy of the DEF with one pin moved")
    parser.add_argument("--bad-pin", default="s_axis_tdata[0]")
    parser.add_argument("--bad-shift", type=float, default=0.384)
    args = parser.parse_args()

    if args.make_bad:
        make_bad(args.def_file, args.make_bad, args.bad_pin, args.bad_shift)
        return 0
    if not args.out:
        parser.error("--out is needed")

    try:
        points, pins = read_pins(args.def_file)
        side, half, rows, misplaced = table(points, pins)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    for text in misplaced:
        print(f"FAIL {text}")
    if misplaced:
        return 1

    counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
    lines = [
        f"# Pin order of {args.top}, generated by flow/pin_table.py from the layout's DEF. Do not edit.",
        f"# Outline: L of side {side:.3f} um, notch from ({half:.3f}, {half:.3f}) to ({side:.3f}, {side:.3f}).",
        "# West, east and notch_east run south to north; south, notch_north and north run west to east.",
        "# Positions are pin centres in um from the block origin. Supply pins are the M8 and M9 straps.",
        f"# Pins per edge: {counts}.",
        "edge,order,port,direction,layer,x_um,y_um",
    ]
    for edge in EDGES:
        for order, (_, name, direction, layer, x, y) in enumerate(sorted(rows[edge])):
            lines.append(f"{edge},{order},{name},{direction},{layer},{x:.3f},{y:.3f}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {len(pins)} pins; {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
