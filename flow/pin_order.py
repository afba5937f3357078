#!/usr/bin/env python3
"""Pin order of dcmp: each port's edge, layer and place, in bus order.

Ingress and the core clock and reset are on the west edge, egress on the short east edge and
APB and test on the short north edge. The two notch edges carry no pins. The file is read by
the floorplan stage, which places each pin as listed.
"""

import argparse
import re
import sys
from pathlib import Path

# Routing tracks (offset, pitch) in um, as the kit's track definitions give them.
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
CORNER_KEEPOUT = 2.0

PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")


def read_ports(netlist: Path, top: str) -> dict:
    """Port name to (direction, list of bit names), from the top module's declarations."""
    ports = {}
    inside = False
    for line in netlist.read_text().splitlines():
        if line.startswith("module "):
            inside = line.split()[1].split("(")[0] == top
            continue
        if inside and line.startswith("endmodule"):
            break
        match = PORT.match(line) if inside else None
        if not match:
            continue
        direction, msb, lsb, names = match.groups()
        for name in (n.strip() for n in names.split(",")):
            if msb is None:
                ports[name] = (direction, [name])
            else:
                high, low = int(msb), int(lsb)
                step = 1 if high >= low else -1
                ports[name] = (direction, [f"{name}[{i}]" for i in range(low, high + step, step)])
    return ports


def bits(ports: dict, name: str) -> list:
    if name not in ports:
        raise KeyError(f"port {name} not in the netlist")
    return ports[name][1]


def spread(count: int, start: float, end: float, layers: list) -> list:
    """Evenly spaced places on [start, end], each on a track of its layer, layers taken in turn."""
    places = []
    used = set()
    step = (end - start) / count
    for index in range(count):
        layer = layers[index % len(layers)]
        offset, pitch = TRACKS[layer]
        wanted = start + (index + 0.5) * step
        track = round((wanted - offset) / pitch)
        while (layer, track) in used:
            track += 1
        used.add((layer, track))
        places.append((layer, offset + track * pitch))
    return places


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="dcmp")
    parser.add_argument("--outline", type=Path, required=True, help="outline.tcl of flow/outline.py")
    parser.add_argument("--west-layers", default="M6")
    parser.add_argument("--east-layers", default="M4 M6")
    parser.add_argument("--north-layers", default="M5 M7")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    outline = dict(re.findall(r"^set (\w+) (\S+)$", args.outline.read_text(), re.M))
    side = float(outline["outline_side"])
    half = float(outline["outline_half"])
    ports = read_ports(args.netlist, args.top)

    # West edge, south to north: lanes 0 and 1 below the clock and reset, lanes 2 and 3 above.
    tdata = bits(ports, "s_axis_tdata")
    west = (tdata[: len(tdata) // 2]
            + ["s_axis_tvalid", "s_axis_tready", "clk", "rst_n", "s_axis_tlast"]
            + tdata[len(tdata) // 2:])

    # East edge, south to north, below the notch.
    tdata = bits(ports, "m_axis_tdata")
    east = (tdata[: len(tdata) // 2]
            + ["m_axis_tvalid", "m_axis_tready", "m_axis_tlast"]
            + tdata[len(tdata) // 2:])

    # North edge, west to east: test first, APB nearest the notch corner, where its logic lies.
    north = (bits(ports, "scan_in") + bits(ports, "scan_out") + ["test_mode", "scan_en"]
             + ["apb_pclk", "apb_presetn", "apb_psel", "apb_penable", "apb_pwrite"]
             + bits(ports, "apb_paddr") + bits(ports, "apb_pwdata") + bits(ports, "apb_prdata")
             + ["apb_pready", "apb_pslverr", "irq"])

    placed = west + east + north
    all_bits = [b for _, (_, names) in ports.items() for b in names]
    missing = sorted(set(all_bits) - set(placed))
    extra = sorted(set(placed) - set(all_bits))
    if missing or extra or len(placed) != len(set(placed)):
        print(f"FAIL pin order: missing {missing}, unknown {extra}")
        return 1

    lines = [
        "# Pin order of dcmp, written by flow/pin_order.py from the synthesized netlist's ports.",
        "# edge layer x_um y_um port",
    ]
    for (layer, y), name in zip(spread(len(west), CORNER_KEEPOUT, side - CORNER_KEEPOUT, args.west_layers.split()), west):
        lines.append(f"west {layer} 0.000 {y:.3f} {name}")
    for (layer, y), name in zip(spread(len(east), CORNER_KEEPOUT, half - CORNER_KEEPOUT, args.east_layers.split()), east):
        lines.append(f"east {layer} {side:.3f} {y:.3f} {name}")
    for (layer, x), name in zip(spread(len(north), CORNER_KEEPOUT, half - CORNER_KEEPOUT, args.north_layers.split()), north):
        lines.append(f"north {layer} {x:.3f} {side:.3f} {name}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"pins: west {len(west)}, east {len(east)}, north {len(north)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
