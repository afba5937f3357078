#!/usr/bin/env python3
"""Nothing of the block may lie in the notch: no shape on any layer of the GDS or of the DEF
(cells, pins, wires, vias, supply straps), and no cell instance.

The notch is the north-east quarter of the die's bounding box, found from the DEF's DIEAREA.
A shape that only touches the notch's edges has no area inside it and is allowed.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def notch_of(def_file: Path):
    """Notch box in um, from the L-shaped DIEAREA."""
    with def_file.open() as handle:
        head = ""
        for line in handle:
            head += line
            if line.startswith("DIEAREA"):
                break
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", head, re.M)
    die = re.search(r"^DIEAREA (.*?);", head, re.M | re.S)
    if not units or not die:
        raise SystemExit(f"FAIL {def_file}: no UNITS or DIEAREA before the DIEAREA line")
    scale = 1.0 / float(units.group(1))
    points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    values = sorted({round(v, 4) for point in points for v in point})
    if len(points) != 6 or len(values) != 3 or values[0] != 0:
        raise SystemExit(f"FAIL {def_file}: die polygon {points} is not the L")
    half, side = values[1], values[2]
    return points, db.DBox(half, half, side, side)


def layer_names(properties: Path) -> dict:
    names = {}
    if properties and properties.is_file():
        for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", properties.read_text()):
            names[(int(number), int(datatype))] = name
    return names


def shapes_in_notch(layout: db.Layout, notch: db.DBox, names: dict, label: str) -> int:
    """Counts the layers with area in the notch, and the cell instances that reach into it."""
    top = layout.top_cell()
    box = notch.to_itype(layout.dbu)
    window = db.Region(box)
    faults = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        iterator = db.RecursiveShapeIterator(layout, top, index, box, True)
        region = db.Region(iterator)
        inside = region & window
        if not inside.is_empty():
            name = names.get((info.layer, info.datatype), info.name or "")
            first = inside.bbox().to_dtype(layout.dbu)
            print(f"FAIL {label}: layer {info.layer}/{info.datatype} {name} has {inside.area() * layout.dbu ** 2:.4f} um2 "
                  f"in the notch, within {first}")
            faults += 1
    instances = 0
    for instance in top.each_overlapping_inst(box):
        overlap = instance.bbox() & box
        if not overlap.empty() and overlap.width() > 0 and overlap.height() > 0:
            instances += 1
            if instances <= 5:
                print(f"FAIL {label}: instance {instance.cell.name} at {instance.dbbox()} reaches into the notch")
    if instances:
        faults += 1
    return faults


def clearances(layout: db.Layout, notch: db.DBox, names: dict, reach: float = 3.0) -> str:
    """Least distance from the notch of the shapes of each layer that come within reach um of it."""
    top = layout.top_cell()
    window = notch.enlarged(reach, reach).to_itype(layout.dbu)
    box = notch.to_itype(layout.dbu)
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        least = None
        iterator = db.RecursiveShapeIterator(layout, top, index, window, True)
        while not iterator.at_end():
            shape = iterator.shape().bbox().transformed(iterator.trans())
            dx = max(0, box.left - shape.right, shape.left - box.right)
            dy = max(0, box.bottom - shape.top, shape.bottom - box.top)
            distance = (dx * dx + dy * dy) ** 0.5 * layout.dbu
            least = distance if least is None else min(least, distance)
            iterator.next()
        if least is not None:
            found.append((least, names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")))
    return ", ".join(f"{name} {distance:.3f}" for distance, name in sorted(found)) or "none"


def read_gds(path: Path) -> db.Layout:
    layout = db.Layout()
    layout.read(str(path))
    return layout


def read_def(path: Path, technology: Path, lefs: list) -> db.Layout:
    tech = db.Technology()
    tech.load(str(technology))
    options = tech.load_layout_options
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(str(path), options)
    return layout


# Test inputs: a copy of the GDS with one M5 wire across the notch's west edge, and a copy of the
# DEF with one pin moved into the notch.
def make_bad(args, notch: db.DBox) -> None:
    out = args.make_bad
    out.mkdir(parents=True, exist_ok=True)
    if args.gds:
        layout = read_gds(args.gds)
        layer = layout.layer(50, 0)
        wire = db.DBox(notch.left - 1.0, notch.bottom + 2.0, notch.left + 0.5, notch.bottom + 2.024)
        layout.top_cell().shapes(layer).insert(wire)
        layout.write(str(out / args.gds.name))
        print(f"{out / args.gds.name}: M5 wire {wire} added")
    if args.def_file:
        text = args.def_file.read_text()
        units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
        pattern = re.compile(r"(-\s+irq\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)", re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"FAIL pin irq not found in {args.def_file}")
        x = round((notch.left + 10.0) * units)
        text = text[: match.start(2)] + str(x) + match.group(3) + match.group(4) + text[match.end(4):]
        (out / args.def_file.name).write_text(text)
        print(f"{out / args.def_file.name}: pin irq moved along the north edge to x = {notch.left + 10.0:.3f} um, into the notch")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF; its DIEAREA gives the notch")
    parser.add_argument("--gds", type=Path)
    parser.add_argument("--check-def", action="store_true", help="also read the DEF's shapes, with the LEF files")
    parser.add_argument("--tech", type=Path, help="KLayout technology file, for the DEF reader")
    parser.add_argument("--lefs", default="", help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--layers", type=Path, help="KLayout layer properties, for layer names")
    parser.add_argument("--make-bad", type=Path, metavar="DIR")
    args = parser.parse_args()

    _, notch = notch_of(args.def_file)
    if args.make_bad:
        make_bad(args, notch)
        return 0
    if not args.gds and not args.check_def:
        print("FAIL notch: nothing to check")
        return 1

    names = layer_names(args.layers)
    faults = 0
    if args.gds:
        layout = read_gds(args.gds)
        layers = len(list(layout.layer_indexes()))
        faults_gds = shapes_in_notch(layout, notch, names, args.gds.name)
        print(f"{args.gds.name}: {layers} layers, top cell {layout.top_cell().name}, "
              f"{'nothing' if not faults_gds else f'{faults_gds} findings'} in the notch {notch}")
        faults += faults_gds
        print(f"{args.gds.name}: least distance in um from the notch, by layer: {clearances(layout, notch, names)}")
    if args.check_def:
        if not args.tech or not args.lefs:
            print("FAIL notch: reading the DEF needs --tech and --lefs")
            return 1
        layout = read_def(args.def_file, args.tech, args.lefs.split())
        layers = len(list(layout.layer_indexes()))
        faults_def = shapes_in_notch(layout, notch, names, args.def_file.name)
        print(f"{args.def_file.name}: {layers} layers, {layout.top_cell().child_instances()} cell and via instances, "
              f"{'nothing' if not faults_def else f'{faults_def} findings'} in the notch")
        faults += faults_def

    if faults:
        print(f"FAIL notch: {faults} findings")
        return 1
    print("PASS notch: no shape or instance in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
