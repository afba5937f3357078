#!/usr/bin/env python3
"""Report the spare-cell pool of a layout: cells by kind, area, pitch, the spares within reach of
each site of the planned metal change, and how each spare flop is clocked and chained. Draws the
layout with the pool marked. Fails where a site holds fewer spares than asked or a flop is wrong."""

import argparse
import collections
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from congestion_picture import write_png  # noqa: E402
from def_layout import box_of, lef_sizes, read_def  # noqa: E402

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}
NAME = re.compile(r"^spare_(u\d+|table_port\d+_g\d+|apb_g\d+)_([a-z0-9]+)_(\d+)$")


def kind_list(text):
    words = text.split()
    if len(words) % 2:
        sys.exit(f"unparsed kind list: {text}")
    return {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}


def label_of(kind):
    return re.sub(r"x[0-9p]+$", "", kind).lower()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--cluster", required=True, help="kinds and counts of a uniform cluster")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--table-port", required=True, help="kinds and counts asked at each table port")
    parser.add_argument("--apb", required=True, help="kinds and counts asked at the APB block")
    parser.add_argument("--apb-anchor", required=True, help="instance patterns whose mean place is the APB site")
    parser.add_argument("--reach", type=float, required=True, help="reach from a site, Manhattan, in um")
    parser.add_argument("--picture", type=Path)
    parser.add_argument("--used", type=Path, help="spares that a metal revision used, one a line first")
    parser.add_argument("--scale", type=float, default=0.25, help="um a pixel")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    sizes = lef_sizes(args.lefs.split())
    plain = {name.replace("\\", ""): component for name, component in layout.components.items()}
    failures = []

    # Spares by group and kind
    spares = {}
    for name, component in plain.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            failures.append(f"spare cell {name} has no group, kind and index in its name")
            continue
        spares[name] = (match.group(1), match.group(2), component)
    if not spares:
        sys.exit(f"FAIL: no spare cells in {args.def_file}")

    macros = {c.master for c in plain.values() if c.master.startswith("fake")}
    # Cell area as the utilization counts it: taps in, fill and decap out
    cell_area = sum(sizes[c.master][0] * sizes[c.master][1] for c in plain.values()
                    if c.master not in macros and not c.master.startswith(("FILLER", "DECAP")))
    by_kind = collections.Counter()
    area_by_kind = collections.Counter()
    for group, label, component in spares.values():
        width, height = sizes[component.master]
        by_kind[label] += 1
        area_by_kind[label] += width * height
    pool_area = sum(area_by_kind.values())
    groups = {group for group, _, _ in spares.values()}
    uniform = sorted(g for g in groups if g.startswith("u"))

    print(f"layout {args.def_file}")
    print(f"spare cells {len(spares)} in {len(groups)} groups, {len(uniform)} of them uniform clusters at a pitch of {args.pitch:g} um")
    print(f"pool area {pool_area:.1f} um2 of {cell_area:.1f} um2 of cells with taps ({100 * pool_area / cell_area:.2f}%)")
    uniform_area = sum(sizes[c.master][0] * sizes[c.master][1] for g, _, c in spares.values() if g.startswith("u"))
    print(f"uniform part {uniform_area:.1f} um2 ({100 * uniform_area / cell_area:.2f}%), dense part {pool_area - uniform_area:.1f} um2")
    print()
    print("kind      cells   area um2")
    for label in sorted(by_kind):
        print(f"{label:<8} {by_kind[label]:>6} {area_by_kind[label]:>10.2f}")

    # Each uniform cluster must hold the whole cluster mix.
    cluster = {label_of(kind): count for kind, count in kind_list(args.cluster).items()}
    for group in uniform:
        held = collections.Counter(label for g, label, _ in spares.values() if g == group)
        for label, count in cluster.items():
            if held[label] != count:
                failures.append(f"cluster {group} holds {held[label]} {label}, not {count}")

    # The flow numbers the clusters in order as it places them, so a gap is a lost cluster.
    numbers = sorted(int(group[1:]) for group in uniform)
    gaps = sorted(set(range(len(numbers))) - set(numbers))
    if gaps or numbers != list(range(len(numbers))):
        failures.append(f"uniform clusters numbered 0 to {numbers[-1] if numbers else '-'} lack "
                        + " ".join(f"u{number:02d}" for number in gaps))

    # Spares within reach of each site
    def anchor(patterns):
        expressions = [re.compile(re.escape(p).replace(r"\*", ".*")) for p in patterns]
        places = [(c.x, c.y) for n, c in plain.items() if any(e.fullmatch(n) for e in expressions)]
        if not places:
            failures.append(f"no instance matches {patterns}")
            return None
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    sites = [(f"table_port{lane}", [f"g_lane[{lane}].u_table_port.hold*"], kind_list(args.table_port)) for lane in range(args.lanes)]
    sites.append(("apb", args.apb_anchor.split(), kind_list(args.apb)))

    # A dense group belongs to a site that asks for spares. A level that asks none at a site
    # (the three-lane derivative asks none at all) must not carry groups there.
    asking = {site for site, _, asked in sites if asked}
    dense = sorted(g for g in groups if not g.startswith("u"))
    for group in dense:
        site = re.sub(r"_g\d+$", "", group)
        if site not in asking:
            failures.append(f"dense group {group} stands at site {site}, which asks for no spares")
    if asking:
        print(f"dense groups {len(dense)} for the sites {', '.join(sorted(asking))}")
    else:
        print(f"dense groups {len(dense)}, no site asks for any")

    print()
    print(f"site         anchor x, y um   spares within {args.reach:g} um (held / asked)")
    for site, patterns, asked in sites:
        place = anchor(patterns)
        if place is None:
            continue
        held = collections.Counter()
        for group, label, component in spares.values():
            width, height = sizes[component.master]
            if abs(component.x + width / 2 - place[0]) + abs(component.y + height / 2 - place[1]) <= args.reach:
                held[label] += 1
        cells = []
        for kind, count in asked.items():
            label = label_of(kind)
            cells.append(f"{label} {held[label]}/{count}")
            if held[label] < count:
                failures.append(f"site {site} holds {held[label]} {label} within {args.reach:g} um, {count} asked")
        if not asked:
            cells = [f"none asked; {sum(held.values())} spares of the clusters in reach"]
        print(f"{site:<12} {place[0]:6.1f} {place[1]:6.1f}    " + ", ".join(cells))

    # Spare flops: D on their group's tie-low net, an ungated clock, and a place in a chain
    drivers = {}
    pin_nets = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            instance = instance.replace("\\", "")
            pin_nets[(instance, pin)] = net
            if instance == "PIN" or pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)

    def clock_gated(net):
        for _ in range(64):
            instance, pin = drivers.get(net, (None, None))
            if instance is None:
                return f"net {net} has no driver"
            if instance == "PIN":
                return None if pin == "clk" else f"clocked from port {pin}"
            master = plain[instance].master
            if master.startswith("ICG"):
                return f"gated by {instance}"
            if not re.match(r"^(BUF|CKINV|INV|HB)", master):
                return f"clock passes {instance} ({master})"
            net = pin_nets.get((instance, "A"))
        return "clock path deeper than 64 cells"

    used = set()
    if args.used:
        used = {line.split()[0] for line in args.used.read_text().splitlines() if line.strip()}
        missing = sorted(used - set(spares))
        if missing:
            failures.append(f"used spares not in the layout: {' '.join(missing[:5])}")
        by_label = collections.Counter(spares[name][1] for name in used if name in spares)
        print()
        print(f"spares used by the metal revision: {len(used)} (" +
              ", ".join(f"{label} {count}" for label, count in sorted(by_label.items())) + ")")

    # A spare flop that a metal revision used has its D on the change's logic.
    flops = [(name, group) for name, (group, label, _) in spares.items() if label == "sdfh" and name not in used]
    for name, group in flops:
        if pin_nets.get((name, "D")) != f"spare_{group}_low":
            failures.append(f"spare flop {name} has D on {pin_nets.get((name, 'D'))}, not its group's tie-low net")
        problem = clock_gated(pin_nets.get((name, "CLK"), ""))
        if problem:
            failures.append(f"spare flop {name}: {problem}")
        scan_in = pin_nets.get((name, "SI"))
        if scan_in is None or scan_in.startswith("spare_") and scan_in.endswith("_low"):
            failures.append(f"spare flop {name} is not in a scan chain (SI on {scan_in})")
    print()
    print(f"spare flops {len(flops)}: D tied low, clocked from clk through buffers only, in scan chains")

    if args.picture:
        draw(layout, plain, sizes, macros, spares, args.picture, args.scale, used)
        print(f"picture {args.picture}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS spare pool")
    return 0


def draw(layout, plain, sizes, macros, spares, path, scale, used):
    x1 = max(x for x, _ in layout.die)
    y1 = max(y for _, y in layout.die)
    width = int(x1 / scale) + 1
    height = int(y1 / scale) + 1
    pixels = [[(235, 235, 235)] * width for _ in range(height)]

    def fill(box, colour):
        bx0, by0, bx1, by1 = box
        for row in range(max(0, int(by0 / scale)), min(height, int(by1 / scale) + 1)):
            line = pixels[height - 1 - row]
            for column in range(max(0, int(bx0 / scale)), min(width, int(bx1 / scale) + 1)):
                line[column] = colour

    for x, y, x_end in layout.rows:
        fill((x, y, x_end, y + 0.27), (255, 255, 255))
    for name, component in plain.items():
        if component.master in macros:
            fill(box_of(component, sizes), (90, 90, 110))
        elif not name.startswith("spare_"):
            fill(box_of(component, sizes), (200, 205, 215))
    colours = {"u": (220, 30, 30), "t": (20, 90, 220), "a": (240, 140, 0)}
    for name, (group, _, component) in sorted(spares.items(), key=lambda item: item[0] in used):
        bx0, by0, bx1, by1 = box_of(component, sizes)
        # Each spare is drawn at least three pixels across, so that the pool shows at this scale.
        cx, cy = (bx0 + bx1) / 2, (by0 + by1) / 2
        half = max((bx1 - bx0) / 2, 1.5 * scale)
        colour = (20, 160, 60) if name in used else colours[group[0]]
        fill((cx - half, cy - 1.5 * scale, cx + half, cy + 1.5 * scale), colour)
    write_png(path, width, height, [[value for pixel in line for value in pixel] for line in pixels])


if __name__ == "__main__":
    sys.exit(main())
