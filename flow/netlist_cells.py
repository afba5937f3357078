"""Cell counts of a flat structural netlist, and cell sizes from LEF."""

import re
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "logic"}


def count_cells(netlist: Path, top: str) -> Counter:
    """Count the instances of each cell in the top module."""
    counts: Counter = Counter()
    inside = False
    for line in netlist.read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if not inside:
            continue
        if line.startswith("endmodule"):
            break
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            counts[match.group(1)] += 1
    return counts


def lef_sizes(lef_files) -> dict:
    """Width and height of each MACRO in the LEF files, in microns."""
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


def threshold_of(cell: str) -> str:
    """Vt flavour of an ASAP7 cell from its suffix (L, R, SL), else the cell itself."""
    for suffix, flavour in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith(suffix):
            return flavour
    return "other"
