#!/usr/bin/env python3
"""Holds the hand-off views of one revision to its final DEF.

The abstract's size, outline, pins and obstructions must match the DEF and leave the notch
empty. The netlist and each timing view must carry exactly the DEF's signal pins, and the
clock-to-output delay of every output, late and early, must fall from the slow corner to the
typical one and from the typical one to the fast one. The written functional constraints must
clock clk at the level's period.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

TOLERANCE = 0.0015
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]


class Findings:
    def __init__(self) -> None:
        self.failures = 0

    def fail(self, text: str) -> None:
        self.failures += 1
        print(f"FAIL {text}")


# DEF

def read_def(path: Path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise ValueError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = 1.0 / float(units.group(1))
    outline = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    found = {}
    for entry in pins.group(1).split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry).group(1).lower()
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if place.group(3) != "N":
            raise ValueError(f"{path}: pin {name.group(1)} is turned ({place.group(3)})")
        px, py = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.append((layer, tuple(round((int(v) + o) * scale, 4)
                                        for v, o in zip((x0, y0, x1, y1), (px, py, px, py)))))
        found[name.group(1)] = (direction, "+ SPECIAL" in entry, sorted(shapes))
    return outline, found


# LEF

def read_lef(path: Path, top: str):
    text = path.read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}\n", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin.group(2)).group(1).lower()
        pins[pin.group(1)] = (direction, sorted(shapes_of(pin.group(2))))
    obs = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", body, re.M | re.S)
    obstructions = shapes_of(obs.group(1)) if obs else []
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstructions


def shapes_of(text: str) -> list:
    """(layer, rect) or (layer, polygon points) entries of a PORT or OBS block."""
    shapes = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END", "OBS"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            shapes.append((layer, tuple(round(float(v), 4) for v in words[1:5])))
        elif words[0] == "POLYGON":
            values = [float(v) for v in words[1:]]
            shapes.append((layer, tuple(zip(values[0::2], values[1::2]))))
    return shapes


def polygon_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def clipped_area(points, box) -> float:
    """Area of a simple polygon inside a box (Sutherland and Hodgman clipping, then the shoelace sum)."""
    x0, y0, x1, y1 = box
    edges = [(lambda p: p[0] >= x0, lambda a, b: (x0, a[1] + (b[1] - a[1]) * (x0 - a[0]) / (b[0] - a[0]))),
             (lambda p: p[0] <= x1, lambda a, b: (x1, a[1] + (b[1] - a[1]) * (x1 - a[0]) / (b[0] - a[0]))),
             (lambda p: p[1] >= y0, lambda a, b: (a[0] + (b[0] - a[0]) * (y0 - a[1]) / (b[1] - a[1]), y0)),
             (lambda p: p[1] <= y1, lambda a, b: (a[0] + (b[0] - a[0]) * (y1 - a[1]) / (b[1] - a[1]), y1))]
    polygon = list(points)
    for inside, cross in edges:
        result = []
        for index, current in enumerate(polygon):
            previous = polygon[index - 1]
            if inside(current):
                if not inside(previous):
                    result.append(cross(previous, current))
                result.append(current)
            elif inside(previous):
                result.append(cross(previous, current))
        polygon = result
        if not polygon:
            return 0.0
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(polygon, polygon[1:] + polygon[:1]))) / 2.0


def in_notch(shape, side: float, half: float) -> bool:
    """True where a rectangle or polygon covers any area of the notch."""
    if not isinstance(shape[0], tuple):
        x0, y0, x1, y1 = shape
        shape = ((x0, y0), (x1, y0), (x1, y1), (x0, y1))
    return clipped_area(shape, (half, half, side, side)) > TOLERANCE * TOLERANCE


def same_polygon(points, outline) -> bool:
    return sorted((round(x, 3), round(y, 3)) for x, y in points) == sorted((round(x, 3), round(y, 3)) for x, y in outline)


def check_abstract(lef: Path, top: str, outline, def_pins, findings: Findings) -> None:
    size, lef_pins, obstructions = read_lef(lef, top)
    x0, y0, x1, y1 = polygon_box(outline)
    side = x1
    half = sorted({round(x, 4) for x, _ in outline})[1]
    if not size or abs(size[0] - (x1 - x0)) > TOLERANCE or abs(size[1] - (y1 - y0)) > TOLERANCE:
        findings.fail(f"abstract size {size} against the DEF's die {x1 - x0:.3f} x {y1 - y0:.3f}")

    overlap = [shape for layer, shape in obstructions if layer == "OVERLAP"]
    if len(overlap) != 1 or len(overlap[0]) < 6 or not same_polygon(overlap[0], outline):
        findings.fail(f"abstract OVERLAP outline {overlap} is not the DEF's die polygon {outline}")

    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    if missing or extra:
        findings.fail(f"abstract pins differ from the DEF: missing {missing[:10]}, extra {extra[:10]}")
    moved = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        direction, _, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        if direction != lef_direction:
            findings.fail(f"pin {name} is {lef_direction} in the abstract and {direction} in the DEF")
        if len(def_shapes) != len(lef_shapes) or any(
                a[0] != b[0] or max(abs(p - q) for p, q in zip(a[1], b[1])) > TOLERANCE
                for a, b in zip(def_shapes, lef_shapes)):
            moved += 1
            if moved <= 5:
                findings.fail(f"pin {name}: abstract {lef_shapes[:2]} against DEF {def_shapes[:2]}")
        for layer, shape in lef_shapes:
            if in_notch(shape, side, half):
                findings.fail(f"pin {name} has a shape on {layer} in the notch")
    if moved > 5:
        findings.fail(f"{moved} pins in all differ from the DEF")

    layers = {}
    for layer, shape in obstructions:
        if layer == "OVERLAP":
            continue
        layers.setdefault(layer, []).append(shape)
        if in_notch(shape, side, half):
            findings.fail(f"obstruction on {layer} reaches into the notch: {shape}")
    for layer in SIGNAL_LAYERS:
        shapes = layers.get(layer, [])
        if len(shapes) != 1 or len(shapes[0]) < 6 or not same_polygon(shapes[0], outline):
            findings.fail(f"signal layer {layer} is not blocked over exactly the L ({len(shapes)} shapes)")
    signals = sum(1 for _, special, _ in def_pins.values() if not special)
    print(f"abstract {lef.name}: {len(lef_pins)} pins ({signals} signal) match the DEF, outline {len(outline)} points, "
          f"obstructions on {len(layers)} layers, none in the notch")


# Netlist

def netlist_ports(path: Path, top: str) -> set:
    text = path.read_text()
    module = re.search(rf"^module {re.escape(top)}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"{path}: no module {top}")
    ports = set()
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                  module.group(1), re.M):
        for name in (n.strip() for n in names.split(",")):
            if not msb:
                ports.add(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{i}]" for i in range(low, high + 1))
    return ports


# Liberty

def liberty_groups(text: str):
    """Nested groups as (kind, argument, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\w+)\s*\(([^)]*)\)\s*;)', re.S)
    root = ("root", "", {}, [])
    stack = [root]
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"Liberty text not understood near: {text[position:position + 80]!r}")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1][2][match.group(6)] = match.group(7)
    return root


def clock_to_output(path: Path, top: str):
    """{(output, clock, side): ps} of the rising-edge arcs, the least table entry of rise and fall,
    and the set of the cell's signal pins. The model writes each output's early (hold) arc with
    sdf_cond and its late arc without."""
    root = liberty_groups(path.read_text())
    libraries = [g for g in root[3] if g[0] == "library"]
    cells = [g for lib in libraries for g in lib[3] if g[0] == "cell" and g[1] == top]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named {top}")
    arcs = {}
    pins = set()
    members = []
    for group in cells[0][3]:
        if group[0] == "pin":
            members.append(group)
        elif group[0] == "bus":
            bits = [g for g in group[3] if g[0] == "pin"]
            if not bits or any("[" not in g[1] for g in bits):
                raise ValueError(f"{path}: bus {group[1]} does not list its bits as pins")
            members += bits
    for pin in members:
        pins.add(pin[1])
        for timing in (g for g in pin[3] if g[0] == "timing"):
            attributes = timing[2]
            if attributes.get("timing_type") != "rising_edge":
                continue
            side = "early" if "sdf_cond" in attributes else "late"
            values = []
            for table in (g for g in timing[3] if g[0] in ("cell_rise", "cell_fall")):
                values += [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table[2].get("values", ""))]
            if not values:
                raise ValueError(f"{path}: arc {attributes.get('related_pin')} to {pin[1]} has no delay table")
            key = (pin[1], attributes.get("related_pin"), side)
            if side == "late":
                arcs[key] = max(arcs.get(key, 0.0), min(values))
            else:
                arcs[key] = min(arcs.get(key, float("inf")), min(values))
    return arcs, pins


def check_timing(libraries, top: str, def_pins, findings: Findings) -> None:
    signals = {name for name, (_, special, _) in def_pins.items() if not special}
    tables = []
    for corner, path in libraries:
        arcs, pins = clock_to_output(path, top)
        if pins != signals:
            findings.fail(f"{corner} view {path.name}: pins differ from the DEF, missing {sorted(signals - pins)[:5]}, "
                          f"extra {sorted(pins - signals)[:5]}")
        outputs = {name for name in signals if def_pins[name][0] == "output"}
        for side in ("late", "early"):
            untimed = sorted(outputs - {output for output, _, arc_side in arcs if arc_side == side})
            if untimed:
                findings.fail(f"{corner} view {path.name}: {len(untimed)} outputs have no {side} clock-to-output arc, "
                              f"such as {untimed[:5]}")
        tables.append((corner, arcs))
        late = {key: value for key, value in arcs.items() if key[2] == "late"}
        early = {key: value for key, value in arcs.items() if key[2] == "early"}
        worst = max(late.items(), key=lambda item: item[1]) if late else (("none", "none", "late"), 0.0)
        least = min(early.items(), key=lambda item: item[1]) if early else (("none", "none", "early"), 0.0)
        print(f"{corner:8s} {path.name}: {len(late)} late and {len(early)} early clock-to-output arcs, "
              f"longest {worst[1]:.1f} ps ({worst[0][1]} to {worst[0][0]}), "
              f"shortest {least[1]:.1f} ps ({least[0][1]} to {least[0][0]})")

    faults = 0
    for (slower, slow_arcs), (faster, fast_arcs) in zip(tables, tables[1:]):
        for key in sorted(set(slow_arcs) | set(fast_arcs)):
            if key not in slow_arcs or key not in fast_arcs:
                findings.fail(f"{key[2]} arc {key[1]} to {key[0]} is in only one of the {slower} and {faster} views")
                continue
            if not slow_arcs[key] > fast_arcs[key]:
                faults += 1
                if faults <= 5:
                    findings.fail(f"{key[1]} to {key[0]}, {key[2]}: {slower} {slow_arcs[key]:.1f} ps is not above "
                                  f"{faster} {fast_arcs[key]:.1f} ps")
    if faults > 5:
        findings.fail(f"{faults} arcs in all are out of corner order")
    if not faults:
        for output, clock in (("m_axis_tvalid", "clk"), ("apb_pready", "apb_pclk")):
            for side in ("late", "early"):
                key = (output, clock, side)
                if all(key in arcs for _, arcs in tables):
                    print(f"{clock} to {output}, {side}: "
                          + ", ".join(f"{corner} {arcs[key]:.1f} ps" for corner, arcs in tables))


# Constraints

def check_period(sdc: Path, expected: dict, findings: Findings) -> None:
    text = sdc.read_text()
    for clock, period in expected.items():
        found = re.findall(rf"^create_clock\s+-name\s+{re.escape(clock)}\s+-period\s+(\S+)", text, re.M)
        if len(found) != 1:
            findings.fail(f"{sdc.name}: {len(found)} create_clock lines for {clock}")
        elif abs(float(found[0]) - period) > 0.001:
            findings.fail(f"{sdc.name}: {clock} has a period of {float(found[0]):.1f} ps, the level's is {period:.1f} ps")
        else:
            print(f"constraints {sdc.name}: {clock} at {period:.1f} ps")


def scale_early_arcs(text: str, factor: float):
    """The Liberty text with every delay of the early arcs multiplied, and the number of arcs changed."""
    number = re.compile(r"-?\d+(?:\.\d+)?(?:e-?\d+)?")
    table = re.compile(r"(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()([^)]*)(\))")
    pieces = []
    position = 0
    changed = 0
    for start in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        if start.start() < position:
            continue
        depth = 0
        for end in range(start.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        group = text[start.start():end + 1]
        if "sdf_cond" in group:
            group = table.sub(lambda values: values.group(1) + number.sub(
                lambda value: f"{float(value.group(0)) * factor:.2f}", values.group(2)) + values.group(3), group)
            changed += 1
        pieces.append(text[position:start.start()] + group)
        position = end + 1
    pieces.append(text[position:])
    return "".join(pieces), changed


# Test inputs: a copy of the abstract with one pin moved, the views with the slow and fast corners
# swapped, the fastest view with its early arcs twice as long, and the functional constraints with
# the clk period 1 ps longer.
def make_bad(args) -> None:
    out = args.make_bad
    out.mkdir(parents=True, exist_ok=True)
    text = args.lef.read_text()
    pin = re.search(r"(^\s*PIN m_axis_tvalid\n.*?RECT\s+)(\S+)(\s+)(\S+)(\s+)(\S+)(\s+)(\S+)", text, re.M | re.S)
    if not pin:
        raise SystemExit(f"FAIL no pin m_axis_tvalid in {args.lef}")
    y0, y1 = float(pin.group(4)) + 1.0, float(pin.group(8)) + 1.0
    text = text[: pin.start(4)] + f"{y0:.3f}" + pin.group(5) + pin.group(6) + pin.group(7) + f"{y1:.3f}" + text[pin.end(8):]
    (out / args.lef.name).write_text(text)
    corners = dict(item.split("=", 1) for item in args.liberty)
    names = list(corners)
    for corner, source in zip(names, reversed([corners[name] for name in names])):
        shutil.copyfile(source, out / Path(corners[corner]).name)
    print(f"{out}: abstract with m_axis_tvalid moved 1 um north, views of {names[0]} and {names[-1]} swapped")

    fastest = Path(corners[names[-1]])
    text, changed = scale_early_arcs(fastest.read_text(), 2.0)
    if not changed:
        raise SystemExit(f"FAIL no early arc in {fastest}")
    (out / f"early_{fastest.name}").write_text(text)
    print(f"{out}: early_{fastest.name} with {changed} early arcs twice as long")

    if args.sdc:
        text, count = re.subn(r"^(create_clock\s+-name\s+clk\s+-period\s+)(\S+)",
                              lambda line: line.group(1) + f"{float(line.group(2)) + 1.0:.4f}", args.sdc.read_text(), flags=re.M)
        if count != 1:
            raise SystemExit(f"FAIL {count} create_clock lines for clk in {args.sdc}")
        (out / args.sdc.name).write_text(text)
        print(f"{out}: {args.sdc.name} with the clk period 1 ps longer")


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--top", default="dcmp")
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--liberty", nargs="*", default=[], metavar="CORNER=FILE", help="slowest corner first")
    parser.add_argument("--sdc", type=Path, help="functional constraints as written for the hand-off")
    parser.add_argument("--period", nargs="*", default=[], metavar="CLOCK=PS", help="clock periods that --sdc must give")
    parser.add_argument("--make-bad", type=Path, metavar="DIR")
    args = parser.parse_args()

    if args.make_bad:
        make_bad(args)
        return 0

    findings = Findings()
    try:
        outline, def_pins = read_def(args.def_file)
        if args.lef:
            check_abstract(args.lef, args.top, outline, def_pins, findings)
        if args.netlist:
            ports = netlist_ports(args.netlist, args.top)
            signals = {name for name, (_, special, _) in def_pins.items() if not special}
            if ports != signals:
                findings.fail(f"netlist ports differ from the DEF: missing {sorted(signals - ports)[:5]}, "
                              f"extra {sorted(ports - signals)[:5]}")
            else:
                print(f"netlist {args.netlist.name}: {len(ports)} ports match the DEF")
        if args.liberty:
            libraries = [(item.split("=", 1)[0], Path(item.split("=", 1)[1])) for item in args.liberty]
            if len(libraries) < 2:
                findings.fail("corner order needs at least two views")
            check_timing(libraries, args.top, def_pins, findings)
        if args.sdc or args.period:
            if not (args.sdc and args.period):
                findings.fail("--sdc and --period go together")
            else:
                check_period(args.sdc, {item.split("=", 1)[0]: float(item.split("=", 1)[1]) for item in args.period}, findings)
        if not (args.lef or args.netlist or args.liberty or args.sdc):
            findings.fail("no view to check")
    except (ValueError, OSError, AttributeError) as error:
        findings.fail(str(error))

    if findings.failures:
        print(f"FAIL views: {findings.failures} findings")
        return 1
    print("PASS views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
