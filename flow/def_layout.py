"""A small reader of placed DEF files: outline, rows, components, pins, nets and supply shapes."""

import re
from dataclasses import dataclass, field
from pathlib import Path

ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


@dataclass
class Component:
    name: str
    master: str
    status: str
    x: float
    y: float
    orient: str


@dataclass
class Pin:
    name: str
    layer: str
    x: float
    y: float


@dataclass
class Layout:
    units: float = 1000.0
    die: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    supply_shapes: list = field(default_factory=list)
    blockages: list = field(default_factory=list)


def section(text: str, name: str) -> str:
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path: Path) -> Layout:
    text = path.read_text()
    layout = Layout()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ValueError(f"{path}: no UNITS line")
    layout.units = float(units.group(1))
    scale = 1.0 / layout.units

    die = re.search(r"^DIEAREA (.*?);", text, re.M | re.S)
    points = [(int(x) * scale, int(y) * scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    layout.die = points

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        layout.rows.append((x * scale, y * scale, (x + count * step) * scale))

    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            layout.components[name] = Component(name, master, status, int(x) * scale, int(y) * scale, orient)

    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and layer and place:
            layout.pins[name.group(1)] = Pin(name.group(1), layer.group(1), int(place.group(1)) * scale, int(place.group(2)) * scale)

    for entry in section(text, "NETS").split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if name:
            layout.nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])

    for entry in section(text, "SPECIALNETS").split(";\n"):
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+.*?((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)", entry):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", points)
            last = None
            for x, y in coordinates:
                px = last[0] if x == "*" else int(x) * scale
                py = last[1] if y == "*" else int(y) * scale
                layout.supply_shapes.append((layer, px, py))
                last = (px, py)

    for match in re.finditer(r"-\s+PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section(text, "BLOCKAGES"), re.S):
        x0, y0, x1, y1 = (int(v) * scale for v in match.groups())
        layout.blockages.append((x0, y0, x1, y1))
    return layout


def lef_sizes(lef_files) -> dict:
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def box_of(component: Component, sizes: dict):
    width, height = sizes[component.master]
    if ORIENTATIONS.get(component.orient, "") in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)
