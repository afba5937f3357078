#!/usr/bin/env python3
"""Standard-cell utilization of the L outline's free area, and an empty notch."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import lef_masters  # noqa: E402

TURNED = {"W", "E", "FW", "FE"}


def fail(message: str) -> int:
    print(f"utilization: FAIL {message}")
    return 1


def section(text: str, name: str) -> str:
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if match is None:
        raise ValueError(f"no {name} section")
    return match.group(2)


def polygon_area(points) -> float:
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2.0


def inside(x: float, y: float, points) -> bool:
    result = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < (x1 - x0) * (y - y0) / (y1 - y0) + x0:
            result = not result
    return result


def notch_of(points):
    """The L's missing quarter: the corner square beside the one inward vertex."""
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise ValueError(f"the die is not an L: {points}")
    for x0, x1 in ((xs[0], xs[1]), (xs[1], xs[2])):
        for y0, y1 in ((ys[0], ys[1]), (ys[1], ys[2])):
            if not inside((x0 + x1) / 2, (y0 + y1) / 2, points):
                return (x0, y0, x1, y1)
    raise ValueError("no notch found in the die")


def read_layout(path: Path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    if units is None or die is None:
        raise ValueError("no UNITS or DIEAREA line")
    scale = 1.0 / int(units.group(1))
    points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]

    components = []
    body = section(text, "COMPONENTS")
    for entry in body.split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if head is None:
            raise ValueError(f"unparsed component entry: {entry.strip()[:80]}")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place is None:
            components.append((head.group(1), head.group(2), None))
            continue
        location = (int(place.group(2)) * scale, int(place.group(3)) * scale, place.group(4))
        components.append((head.group(1), head.group(2), location))

    pins = []
    try:
        pin_body = section(text, "PINS")
    except ValueError:
        pin_body = ""
    for entry in pin_body.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and place:
            pins.append((name.group(1), int(place.group(1)) * scale, int(place.group(2)) * scale))
    return points, components, pins


def make_bad(source: Path, masters: dict, out: Path) -> int:
    """A copy of the DEF with one logic cell moved to the middle of the notch."""
    text = source.read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    points, components, _ = read_layout(source)
    notch = notch_of(points)
    for name, master_name, location in components:
        master = masters.get(master_name, {})
        if location and master.get("class") == "CORE" and master.get("pins"):
            break
    else:
        return fail(f"no logic cell in {source} to move")
    x = round((notch[0] + notch[2]) / 2 * units)
    y = round((notch[1] + notch[3]) / 2 * units)
    pattern = re.compile(rf"(-\s+{re.escape(name)}\s+{re.escape(master_name)}\b[^;]*?\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)")
    text, count = pattern.subn(rf"\g<1>( {x} {y} )", text, count=1)
    if count != 1:
        return fail(f"cannot move {name} in the text of {source}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"utilization: wrote {out} with {name} ({master_name}) moved into the notch")
    return 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--target-pct", type=float, default=52.0)
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--lanes", type=int, help="the level's lane count: five macros a lane")
    parser.add_argument("--report-only", action="store_true", help="before routing: report the figure, judge the notch only")
    parser.add_argument("--make-bad", type=Path, metavar="OUT", help="write a copy of the DEF with a cell in the notch")
    args = parser.parse_args()

    for path in [args.def_file, *map(Path, args.lefs.split())]:
        if not path.is_file():
            return fail(f"missing file {path}")
    masters = lef_masters(args.lefs.split())
    if args.make_bad:
        return make_bad(args.def_file, masters, args.make_bad)
    try:
        points, components, pins = read_layout(args.def_file)
        notch = notch_of(points)
    except ValueError as error:
        return fail(f"{args.def_file}: {error}")

    faults = []
    l_area = polygon_area(points)
    macro_area = 0.0
    cell_area = 0.0
    left_out = 0.0
    counts = {"cells": 0, "fill and decap": 0, "taps": 0, "macros": 0}
    for name, master_name, location in components:
        master = masters.get(master_name)
        if master is None:
            return fail(f"no LEF view of {master_name} ({name})")
        if location is None:
            faults.append(f"{name} is not placed")
            continue
        width, height = master["size"]
        x, y, orientation = location
        if orientation in TURNED:
            width, height = height, width
        area = width * height
        kind = master["class"]
        if kind.startswith("BLOCK"):
            macro_area += area
            counts["macros"] += 1
        elif kind in ("CORE SPACER", "CORE DECAP") or master_name.startswith(("FILLER", "DECAP")):
            left_out += area
            counts["fill and decap"] += 1
        elif kind.startswith("CORE") or kind.startswith("ENDCAP"):
            cell_area += area
            counts["taps" if "WELLTAP" in kind else "cells"] += 1
        else:
            return fail(f"{master_name} is of class '{kind}', which this count does not know")
        if min(x + width, notch[2]) - max(x, notch[0]) > 1e-6 and min(y + height, notch[3]) - max(y, notch[1]) > 1e-6:
            faults.append(f"{name} ({master_name}) at ({x:.3f}, {y:.3f}) lies in the notch")
    for name, x, y in pins:
        if notch[0] < x < notch[2] and notch[1] < y < notch[3]:
            faults.append(f"pin {name} at ({x:.3f}, {y:.3f}) lies in the notch")

    if args.lanes is not None and counts["macros"] != 5 * args.lanes:
        return fail(f"{counts['macros']} macros, not five for each of {args.lanes} lanes ({args.def_file})")

    free_area = l_area - macro_area
    if free_area <= 0 or counts["cells"] == 0:
        return fail(f"no free area or no cells in {args.def_file}")
    share = 100.0 * cell_area / free_area

    print(f"L area          {l_area:10.1f} um2 (notch {notch[0]:.2f}..{notch[2]:.2f} x {notch[1]:.2f}..{notch[3]:.2f} um)")
    print(f"macro area      {macro_area:10.1f} um2 ({counts['macros']} macros)")
    print(f"free area       {free_area:10.1f} um2")
    print(f"cell area       {cell_area:10.1f} um2 ({counts['cells']} cells and {counts['taps']} taps)")
    print(f"fill and decap  {left_out:10.1f} um2 ({counts['fill and decap']} cells, not counted)")
    for message in faults[:20]:
        print(f"  {message}")

    low, high = args.target_pct - args.tolerance_pct, args.target_pct + args.tolerance_pct
    figure = f"{share:.2f}% of the free area ({cell_area:.1f} of {free_area:.1f} um2), target {low:g} to {high:g}%"
    if faults:
        return fail(f"{figure}, cells or pins in the notch or unplaced: {len(faults)} ({args.def_file})")
    if args.report_only:
        print(f"utilization: PASS notch empty; {figure}, reported only before routing ({args.def_file})")
        return 0
    if not low <= share <= high:
        return fail(f"{figure} ({args.def_file})")
    print(f"utilization: PASS {figure}, notch empty ({args.def_file})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
