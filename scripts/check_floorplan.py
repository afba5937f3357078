#!/usr/bin/env python3
"""Holds the placed layout and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from def_layout import ORIENTATIONS, box_of, lef_sizes, read_def  # noqa: E402

SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_LAYERS = ["M4", "M5", "M6", "M7"]
SCAN_CHAINS = 16
TOLERANCE = 0.005
SITE_WIDTH = 0.054
# The floorplan lifts each macro onto the M4 track grid, by less than one track.
TRACK_LIFT = 0.1

# Macros of one lane: master and orientation by unit, as the floorplan places them
LANE_MACROS = {
    "u_ib": ("fakeregfile_128x64", "MY"),
    "u_st0": ("fakeram_256x64", "R0"),
    "u_st1": ("fakeram_256x64", "MY"),
    "u_ob0": ("fakeram7_128x64", "MY"),
    "u_ob1": ("fakeram7_128x64", "R0"),
}
# Settings that a level's own file can change. Make exports them, so the environment of a make
# recipe holds the level's values, which win over the files.
LEVEL_KEYS = ("LANES", "OUTLINE_SIDE", "CORE_MARGIN", "DECODE_CHANNEL", "OB_CHANNEL", "TABLE_ROW_ALIGN", "OB_SLOTS")


class Findings:
    def __init__(self) -> None:
        self.failures = 0

    def fail(self, text: str) -> None:
        self.failures += 1
        print(f"FAIL {text}")

    def note(self, text: str) -> None:
        print(f"     {text}")


def read_settings(paths) -> dict:
    settings = {}
    for path in paths:
        for line in path.read_text().splitlines():
            match = re.match(r"^(?:export\s+)?(\w+)\s*([?:]?)=\s*(.*)$", line)
            if match and not (match.group(2) == "?" and match.group(1) in settings):
                settings[match.group(1)] = match.group(3).strip()
    for key in LEVEL_KEYS:
        if key in os.environ:
            settings[key] = os.environ[key]
    return settings


def lane_of(name: str):
    match = re.fullmatch(r"g_lane\\?\[(\d+)\\?\]\.(u_\w+)\.u_mem", name)
    return (int(match.group(1)), match.group(2)) if match else (None, None)


def check_lanes(findings, settings, macros, boxes, side, half) -> None:
    """Five macros a lane, input buffer and tables in the lane's band of the west arm, and the
    output-buffer pair in its row and slot of the east arm, with the level's channel widths."""
    lanes = int(settings["LANES"])
    margin = float(settings["CORE_MARGIN"])
    decode_channel = float(settings["DECODE_CHANNEL"])
    ob_channel = float(settings["OB_CHANNEL"])
    align = settings.get("TABLE_ROW_ALIGN", "centre") or "centre"
    slots = {}
    for item in settings.get("OB_SLOTS", "").split():
        lane, row, slot = (int(value) for value in item.split(":"))
        slots[lane] = (row, slot)

    by_lane = {}
    for name, component in macros.items():
        lane, unit = lane_of(name)
        if lane is None or unit not in LANE_MACROS or lane >= lanes:
            findings.fail(f"macro {name} is not one of the {lanes} lanes' five")
            continue
        by_lane.setdefault(lane, {})[unit] = name
        master, orient = LANE_MACROS[unit]
        if component.master != master:
            findings.fail(f"macro {name} is a {component.master}, not a {master}")
        # An orientation other than R0 or MY has failed already.
        placed = ORIENTATIONS.get(component.orient, component.orient)
        if placed in ("R0", "MY") and placed != orient:
            findings.fail(f"macro {name} is in {placed}, planned {orient}")
    if len(macros) != 5 * lanes:
        findings.fail(f"{len(macros)} macros, not five for each of {lanes} lanes")

    band = (side - 2 * margin) / lanes
    arm_top = half - margin
    half_arm = (side - margin - half) / 2
    for lane in range(lanes):
        units = by_lane.get(lane, {})
        missing = sorted(set(LANE_MACROS) - set(units))
        if missing:
            findings.fail(f"lane {lane} lacks {', '.join(missing)}")
            continue
        box = {unit: boxes[name] for unit, name in units.items()}
        floor = margin + lane * band
        for unit in ("u_ib", "u_st0", "u_st1"):
            if box[unit][1] < floor - TOLERANCE or box[unit][3] > floor + band + TOLERANCE:
                findings.fail(f"lane {lane} {unit} at y {box[unit][1]:.3f} to {box[unit][3]:.3f} leaves its band "
                              f"{floor:.3f} to {floor + band:.3f}")
        centre = floor + band / 2
        if abs((box["u_ib"][1] + box["u_ib"][3]) / 2 - centre) > TRACK_LIFT:
            findings.fail(f"lane {lane} input buffer is not centred in its band")
        table_y = box["u_st0"][1]
        table_offset = table_y - floor if align == "bottom" else (table_y + box["u_st0"][3]) / 2 - centre
        if abs(table_offset) > TRACK_LIFT or abs(box["u_st1"][1] - table_y) > TOLERANCE:
            findings.fail(f"lane {lane} tables at y {table_y:.3f} are not on the band's {align} (TABLE_ROW_ALIGN)")
        gap = box["u_st0"][0] - box["u_ib"][2]
        if not decode_channel - SITE_WIDTH - TOLERANCE <= gap <= decode_channel + TOLERANCE:
            findings.fail(f"lane {lane} decode channel is {gap:.3f} um, DECODE_CHANNEL is {decode_channel:g}")

        row, slot = slots.get(lane, (lane // 2, lane % 2) if not slots else (None, None))
        if row is None:
            findings.fail(f"OB_SLOTS gives no row for lane {lane}")
            continue
        pair = (box["u_ob0"][0], min(box["u_ob0"][1], box["u_ob1"][1]), box["u_ob1"][2], max(box["u_ob0"][3], box["u_ob1"][3]))
        slot_x0 = half + slot * half_arm
        if pair[0] < slot_x0 - TOLERANCE or pair[2] > slot_x0 + half_arm + TOLERANCE:
            findings.fail(f"lane {lane} output buffers at x {pair[0]:.3f} to {pair[2]:.3f} leave slot {slot} "
                          f"({slot_x0:.3f} to {slot_x0 + half_arm:.3f})")
        on_row = -TOLERANCE <= pair[1] - margin <= TRACK_LIFT if row == 0 else -TOLERANCE <= arm_top - pair[3] <= TRACK_LIFT
        if not on_row:
            findings.fail(f"lane {lane} output buffers at y {pair[1]:.3f} to {pair[3]:.3f} are not on row {row}")
        gap = box["u_ob1"][0] - box["u_ob0"][2]
        if abs(gap - ob_channel) > SITE_WIDTH + TOLERANCE:
            findings.fail(f"lane {lane} output-buffer channel is {gap:.3f} um, OB_CHANNEL is {ob_channel:g}")
    findings.note(f"{lanes} lanes of five macros: bands of {band:.2f} um, tables on the band's {align}, "
                  f"decode channel {decode_channel:g} um, output-buffer channel {ob_channel:g} um"
                  + (f", slots {settings['OB_SLOTS']}" if slots else ""))


def expand(value: str, settings: dict) -> str:
    for _ in range(5):
        value = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), ""), value)
    return value


def overlap(a, b) -> bool:
    return min(a[2], b[2]) - max(a[0], b[0]) > TOLERANCE and min(a[3], b[3]) - max(a[1], b[1]) > TOLERANCE


def edge_of(x: float, y: float, side: float, half: float) -> str:
    if abs(x) < 0.5:
        return "west"
    if abs(y) < 0.5:
        return "south"
    if abs(x - side) < 0.5 and y <= half + TOLERANCE:
        return "east"
    if abs(y - side) < 0.5 and x <= half + TOLERANCE:
        return "north"
    if abs(x - half) < 0.5 and y >= half - TOLERANCE:
        return "notch"
    if abs(y - half) < 0.5 and x >= half - TOLERANCE:
        return "notch"
    return "inside"


def trace_chain(layout, index: int):
    """Flops from scan_in[index] to scan_out[index], by the nets of the layout, through repair buffers."""
    pin_of = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_of[(instance, pin)] = net

    def reached(net):
        """Loads of a net and of the buffer and inverter trees that repair put behind it."""
        loads, pending, visited = [], [net], set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for instance, pin in layout.nets.get(current, []):
                component = layout.components.get(instance)
                if component and component.master.startswith(("BUF", "INV", "CKINV", "HB")) and pin == "A":
                    out = pin_of.get((instance, "Y"))
                    if out:
                        pending.append(out)
                else:
                    loads.append((instance, pin))
        return loads

    net = pin_of.get(("PIN", f"scan_in[{index}]"))
    if net is None:
        return None, "scan_in has no net"
    flops, seen = [], set()
    while True:
        loads = reached(net)
        scan_inputs = [inst for inst, pin in loads if pin == "SI"]
        ends = ("PIN", f"scan_out[{index}]") in loads
        if ends and not scan_inputs:
            return flops, ""
        if len(scan_inputs) != 1:
            return None, f"chain splits or breaks after {len(flops)} flops on net {net}"
        flop = scan_inputs[0]
        if flop in seen:
            return None, f"loop at {flop}"
        seen.add(flop)
        flops.append(flop)
        net = pin_of.get((flop, "QN"))
        if net is None:
            return None, f"{flop} has no QN net"


def make_bad(source: Path, target: Path) -> int:
    """A copy of the layout with the first R0 macro mirrored about x (MX), which is not allowed."""
    text = source.read_text()
    match = re.search(r"^(\s*-\s+\S+\s+fake\S+.*?\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)N(\s)", text, re.M | re.S)
    if not match:
        print(f"FAIL no fixed R0 macro found in {source}")
        return 1
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[: match.start()] + match.group(1) + "FS" + match.group(2) + text[match.end():])
    print(f"wrote {target} with one macro mirrored about x")
    return 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path)
    parser.add_argument("--settings", type=Path, action="append",
                        help="flow settings, then a level's own (repeatable); by default flow/settings.mk")
    parser.add_argument("--build", type=Path, default=Path("build/dcmp"))
    parser.add_argument("--lefs", default="")
    parser.add_argument("--make-bad", type=Path, help="write a copy of this DEF with a flipped macro to --out")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    if args.make_bad:
        return make_bad(args.make_bad, args.out)
    if not args.def_file:
        parser.error("--def is needed")

    findings = Findings()
    settings = read_settings(args.settings or [Path("flow/settings.mk")])
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SUPPLY_PIN_LAYERS", "MACRO_PIN_HALO", "SCAN_BALANCE_PCT",
                "CELL_UTILIZATION_PCT", "MACROS", "TAP_CELL", "LANES", "OUTLINE_SIDE", "CORE_MARGIN", "DECODE_CHANNEL",
                "OB_CHANNEL"):
        if key not in settings:
            findings.fail(f"flow settings lack {key}")
    if findings.failures:
        return 1

    # Routing layers of the flow settings
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(low) > SIGNAL_LAYERS.index(high):
        findings.fail(f"signal routing {low} to {high} is not within M1 to M7")
    else:
        findings.note(f"signal routing {low} to {high}")
    supply = settings["SUPPLY_PIN_LAYERS"].split()
    if sorted(supply) != SUPPLY_LAYERS:
        findings.fail(f"supply pins on {supply}, not on M8 and M9")

    lefs = args.lefs.split() if args.lefs else []
    if not lefs:
        platform = expand(settings.get("PLATFORM_DIR", ""), {**settings, "FLOW_HOME": str(Path(os.environ.get("FLOW_HOME", "")))})
        lefs = expand(settings.get("CELL_LEFS", "") + " " + settings.get("MACRO_LEFS", ""),
                      {**settings, "PLATFORM_DIR": platform}).split()
    # The settings build the LEF lists with make functions; fall back on the kit's folder.
    if not lefs or any("$(" in lef or "foreach" in lef for lef in lefs):
        lef_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        lefs = [str(p) for p in lef_dir.glob("asap7sc7p5t_28_*_1x_220121a.lef")]
        lefs += [str(lef_dir / f"{macro}.lef") for macro in settings["MACROS"].split()]
    sizes = lef_sizes(lefs)

    layout = read_def(args.def_file)
    xs = sorted({round(x, 3) for x, _ in layout.die})
    if len(layout.die) != 6 or len(xs) != 3:
        findings.fail(f"the die is not the L polygon: {layout.die}")
        return 1
    side, half = xs[2], xs[1]
    notch = (half, half, side, side)
    findings.note(f"outline side {side:.2f} um, notch from ({half:.2f}, {half:.2f})")
    if abs(side - float(settings["OUTLINE_SIDE"])) > TOLERANCE:
        findings.fail(f"outline side {side:.3f} um, OUTLINE_SIDE is {settings['OUTLINE_SIDE']}")

    macro_masters = settings["MACROS"].split()
    macros = {n: c for n, c in layout.components.items() if c.master in macro_masters}
    if not macros:
        findings.fail("no macros in the layout")

    # Utilization of the L's free area
    l_area = 0.75 * side * side
    macro_area = sum(sizes[c.master][0] * sizes[c.master][1] for c in macros.values())
    cell_area = 0.0
    unknown = set()
    for name, component in layout.components.items():
        if name in macros:
            continue
        if component.master not in sizes:
            unknown.add(component.master)
            continue
        if component.master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[component.master]
        cell_area += width * height
    if unknown:
        findings.fail(f"no LEF size for {sorted(unknown)}")
    free = l_area - macro_area
    findings.note(f"utilization of the free area {100 * cell_area / free:.1f}% "
                  f"(cells {cell_area:.0f} um2, free {free:.0f} um2; the final layout's target is {settings['CELL_UTILIZATION_PCT']}%)")

    # Nothing in the notch
    inside_notch = [n for n, c in layout.components.items() if c.master in sizes and overlap(box_of(c, sizes), notch)]
    if inside_notch:
        findings.fail(f"{len(inside_notch)} instances in the notch, such as {inside_notch[0]}")
    rows_in_notch = [r for r in layout.rows if r[1] >= half - TOLERANCE and r[2] > half + TOLERANCE]
    if rows_in_notch:
        findings.fail(f"{len(rows_in_notch)} rows reach into the notch")
    shapes_in_notch = [s for s in layout.supply_shapes if s[1] > half + 0.5 and s[2] > half + 0.5]
    if shapes_in_notch:
        findings.fail(f"{len(shapes_in_notch)} supply wire points in the notch, such as {shapes_in_notch[0]}")

    # Pins on their planned edges
    planned = {}
    pin_file = args.build / "pin_order.txt"
    if not pin_file.is_file():
        findings.fail(f"no pin order file {pin_file}")
    else:
        for line in pin_file.read_text().splitlines():
            if line and not line.startswith("#"):
                edge, layer, _, _, port = line.split()
                planned[port] = edge
    signal_pins = {n: p for n, p in layout.pins.items() if n not in ("VDD", "VSS")}
    if set(signal_pins) != set(planned):
        findings.fail(f"pins differ from the pin order: {sorted(set(signal_pins) ^ set(planned))[:5]}")
    for name, pin in signal_pins.items():
        edge = edge_of(pin.x, pin.y, side, half)
        if edge == "notch":
            findings.fail(f"pin {name} is on a notch edge")
        elif name in planned and edge != planned[name]:
            findings.fail(f"pin {name} is on the {edge} edge, planned {planned[name]}")
        if pin.layer not in PIN_LAYERS:
            findings.fail(f"pin {name} is on {pin.layer}")
    findings.note(f"{len(signal_pins)} signal pins checked against the pin order")

    # Macros: orientation, inside the L, no overlap, pin-face halos free of cells
    halo = float(settings["MACRO_PIN_HALO"])
    boxes = {n: box_of(c, sizes) for n, c in macros.items()}
    for name, component in macros.items():
        orient = ORIENTATIONS.get(component.orient, component.orient)
        if orient not in ("R0", "MY"):
            findings.fail(f"macro {name} is in orientation {orient}")
        if component.status != "FIXED":
            findings.fail(f"macro {name} is {component.status}, not FIXED")
        box = boxes[name]
        if box[0] < -TOLERANCE or box[1] < -TOLERANCE or box[2] > side + TOLERANCE or box[3] > side + TOLERANCE or overlap(box, notch):
            findings.fail(f"macro {name} is outside the L")
        for other, other_box in boxes.items():
            if other < name and overlap(box, other_box):
                findings.fail(f"macros {name} and {other} overlap")
    halo_boxes = []
    for name, component in macros.items():
        box = boxes[name]
        if ORIENTATIONS.get(component.orient) == "MY":
            halo_boxes.append((name, (box[2], box[1], box[2] + halo, box[3])))
        else:
            halo_boxes.append((name, (box[0] - halo, box[1], box[0], box[3])))
    intruders = 0
    for name, component in layout.components.items():
        if name in macros or component.master not in sizes:
            continue
        cell = box_of(component, sizes)
        for macro, keep_out in halo_boxes:
            if overlap(cell, keep_out) or overlap(cell, boxes[macro]):
                intruders += 1
                if intruders <= 3:
                    findings.fail(f"{name} lies in the keep-out of {macro}")
    if intruders > 3:
        findings.fail(f"{intruders} cells in macro keep-outs in all")
    findings.note(f"{len(macros)} macros checked")
    check_lanes(findings, settings, macros, boxes, side, half)

    # Scan chains, traced through the nets
    lengths = {}
    for index in range(SCAN_CHAINS):
        flops, problem = trace_chain(layout, index)
        if flops is None:
            findings.fail(f"scan chain {index}: {problem}")
        else:
            lengths[index] = len(flops)
            first_stage = settings.get("SCAN_SYNC_FIRST_STAGE", "").replace("$$", "$")
            if flops and first_stage and fnmatch.fnmatchcase(flops[-1].replace("\\", ""), first_stage):
                findings.fail(f"scan chain {index} ends on synchronizer stage {flops[-1]}")
    if len(lengths) == SCAN_CHAINS:
        core = [lengths[i] for i in range(SCAN_CHAINS - 1)]
        spread = 100.0 * (max(core) - min(core)) / max(core)
        if spread > float(settings["SCAN_BALANCE_PCT"]):
            findings.fail(f"clk chains range from {min(core)} to {max(core)} flops ({spread:.1f}%)")
        findings.note(f"scan chains: {SCAN_CHAINS}, clk chains {min(core)} to {max(core)} flops, apb_pclk chain {lengths[SCAN_CHAINS - 1]}")
        flops_total = sum(1 for c in layout.components.values() if c.master.startswith("SDFH"))
        if sum(lengths.values()) != flops_total:
            findings.fail(f"chains hold {sum(lengths.values())} of {flops_total} scan flops")

    if findings.failures:
        print(f"check_floorplan: {findings.failures} failures")
        return 1
    print("check_floorplan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
