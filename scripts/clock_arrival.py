#!/usr/bin/env python3
"""Clock arrivals of two layouts compared sink by sink, with the coupling of their clock nets."""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ("slow", "fast")
SINK_KINDS = ("register", "gate", "macro")


def fail(message: str) -> int:
    print(f"clock_arrival: FAIL {message}")
    return 1


def plain(name: str) -> str:
    return name.replace("\\", "")


class Table:
    """Pins of the clock nets of one layout at one corner, as scripts/clock_arrival.tcl writes them."""

    def __init__(self, path: Path):
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.report = []
        self.header = {}
        ended = False
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split("\t")
            tag = words[0]
            if tag == "ERROR":
                raise ValueError(f"{path}: {line}")
            if tag == "pin" and len(words) == 10:
                _, clock, name, kind, master, net, x, y, early, late = words
                if early == "-" or late == "-":
                    arrival = None
                else:
                    arrival = (float(early) + float(late)) / 2.0
                pin = {"clock": clock, "kind": kind, "master": master, "net": plain(net),
                       "x": x, "y": y, "arrival": arrival}
                self.pins[name] = pin
                if kind in ("driver", "port"):
                    self.drivers[pin["net"]] = name
                else:
                    self.loads[pin["net"]].append(name)
            elif tag == "report" and len(words) == 2:
                self.report.append(words[1])
            elif tag in ("corner", "database", "parasitics") and len(words) == 2:
                self.header[tag] = words[1]
            elif tag == "clock_nets" and len(words) == 3:
                self.header[tag] = int(words[1])
            elif tag == "end" and len(words) == 2:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line[:100]}")
        if not ended or not self.pins or "parasitics" not in self.header:
            raise ValueError(f"{path} is incomplete")
        # Clock input of each tree cell, by instance
        self.cell_input = {}
        for name, pin in self.pins.items():
            if pin["kind"] in ("tree", "gate"):
                self.cell_input[name.rsplit("/", 1)[0]] = name

    def sinks(self, clock=None):
        return {name: pin for name, pin in self.pins.items()
                if pin["kind"] in SINK_KINDS and pin["arrival"] is not None
                and (clock is None or pin["clock"] == clock)}

    def upstream(self, pin_name):
        """The pin that drives the net of a pin, and the clock input of that driver's cell."""
        driver = self.drivers.get(self.pins[pin_name]["net"])
        if driver is None:
            return None, None
        return driver, self.cell_input.get(driver.rsplit("/", 1)[0])


def spef_nets(path: Path, wanted: set):
    """Total capacitance and coupling by neighbour net, in fF, of the wanted nets of a SPEF."""
    names = {}
    net_of_pin = {}
    nets = {}
    current = None
    section = None
    pending = []
    with path.open() as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line and not line.startswith("*D_NET"):
                    index, name = line.split(None, 1)
                    names[index] = plain(name.strip())
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, index, total = line.split()
                name = names.get(index, plain(index))
                current = {"index": index, "name": name, "total": float(total) * 1000.0,
                           "ground": 0.0, "coupling": defaultdict(float)}
                nets[index] = current
                section = "net"
                continue
            if current is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "conn" and line.startswith("*I"):
                node = line.split()[1]
                net_of_pin[node] = current["index"]
            elif section == "cap" and current["name"] in wanted:
                words = line.split()
                if len(words) == 3:
                    current["ground"] += float(words[2]) * 1000.0
                elif len(words) == 4:
                    pending.append((current["index"], words[2], float(words[3]) * 1000.0))
                else:
                    raise ValueError(f"{path}: unparsed capacitance line: {line.strip()}")
    if not nets:
        raise ValueError(f"{path}: no nets")
    for index, node, value in pending:
        other = node.split(":", 1)[0] if node.split(":", 1)[0] in nets else net_of_pin.get(node)
        if other not in nets:
            raise ValueError(f"{path}: coupling of {nets[index]['name']} to {node}, which is on no net")
        nets[index]["coupling"][nets[other]["name"]] += value
    return {net["name"]: net for net in nets.values() if net["name"] in wanted}


def signoff_sinks(run: Path):
    """Register clock-pin arrivals of a sign-off run's func reports, by clock and corner, in ps."""
    sinks = {}
    for corner in ("SS", "TT", "FF"):
        path = run / "timing" / "func" / corner / "sta.tsv"
        if not path.is_file():
            raise ValueError(f"missing {path}")
        found = False
        with path.open() as handle:
            for line in handle:
                if line.startswith("sink\t"):
                    _, clock, pin, value = line.rstrip("\n").split("\t")
                    sinks.setdefault((clock, corner), {})[pin] = float(value) * 1000.0
                    found = True
        if not found:
            raise ValueError(f"{path}: no sink lines")
    return sinks


def where(pin):
    return f"({float(pin['x']):.1f}, {float(pin['y']):.1f})" if pin["x"] != "-" else ""


def block_of(pin_name: str) -> str:
    name = plain(pin_name)
    match = re.match(r"(g_lane\[\d+\]\.u_\w+|u_\w+)", name)
    if match:
        return match.group(1)
    return "top (clock gates, spares)" if "/" in name else name


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", type=Path, required=True, help="folder of LEVEL_CORNER.tsv")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", type=Path, required=True, help="the nets that the later layout rerouted")
    parser.add_argument("--signoff", nargs="*", default=[], metavar="LEVEL=RUN", help="sign-off run folders")
    parser.add_argument("--threshold", type=float, default=0.1, help="ps of change that counts")
    parser.add_argument("--stage-threshold", type=float, default=0.2, help="ps of a stage's own change that is listed")
    parser.add_argument("--beside-ff", type=float, default=0.2, help="coupling to changed nets that puts a clock net beside them")
    parser.add_argument("--sinks-out", type=Path, help="TSV of every sink's arrivals")
    args = parser.parse_args()

    tables = {}
    for level in (args.before, args.after):
        for corner in CORNERS:
            path = args.tables / f"{level}_{corner}.tsv"
            if not path.is_file():
                return fail(f"missing table {path}")
            try:
                tables[level, corner] = Table(path)
            except ValueError as error:
                return fail(str(error))
            if tables[level, corner].header.get("corner") != corner:
                return fail(f"{path} holds corner {tables[level, corner].header.get('corner')}")
    if not args.changed.is_file():
        return fail(f"missing change list {args.changed}")
    changed = {plain(line.strip()) for line in args.changed.read_text().splitlines() if line.strip()}
    before, after = args.before, args.after
    threshold = args.threshold

    for corner in CORNERS:
        old, new = tables[before, corner], tables[after, corner]
        if set(old.sinks()) != set(new.sinks()):
            return fail(f"{corner}: the two layouts have different clock sinks "
                        f"({len(set(old.sinks()) ^ set(new.sinks()))} differ)")
    clocks = sorted({pin["clock"] for pin in tables[before, "slow"].sinks().values()})
    print(f"clock_arrival: {before} against {after}, arrivals as the mean of early and late, in ps")
    for (level, corner), table in sorted(tables.items()):
        print(f"  {level} {corner}: {table.header['parasitics']}, {table.header['clock_nets']} clock nets")

    # Sinks, change by clock and kind
    print("\nSink arrivals, after minus before")
    print(f"{'clock':<9} {'corner':<6} {'kind':<9} {'sinks':>6} {'changed':>8} {'>=1 ps':>7} {'mean':>6} "
          f"{'worst':>6}  worst sink")
    for clock in clocks:
        for corner in CORNERS:
            old, new = tables[before, corner].sinks(clock), tables[after, corner].sinks(clock)
            for kind in SINK_KINDS:
                names = [name for name, pin in old.items() if pin["kind"] == kind]
                if not names:
                    continue
                deltas = {name: new[name]["arrival"] - old[name]["arrival"] for name in names}
                worst = max(deltas, key=lambda name: abs(deltas[name]))
                print(f"{clock:<9} {corner:<6} {kind:<9} {len(names):>6} "
                      f"{sum(abs(d) >= threshold for d in deltas.values()):>8} "
                      f"{sum(abs(d) >= 1.0 for d in deltas.values()):>7} {statistics.mean(deltas.values()):>+6.2f} "
                      f"{deltas[worst]:>+6.2f}  {worst} {where(old[worst])}")

    # Skew pair of each level
    print("\nSkew at the registers: the spread of the flop clock pins at each corner, whose largest over the")
    print("corners is sign-off's clock_skew_ns")
    print(f"{'level':<9} {'clock':<9} {'corner':<6} {'spread':>7} {'mean':>7}  earliest / latest")
    for level in (before, after):
        for clock in clocks:
            for corner in CORNERS:
                sinks = {name: pin for name, pin in tables[level, corner].sinks(clock).items()
                         if pin["kind"] == "register"}
                first = min(sinks, key=lambda name: sinks[name]["arrival"])
                last = max(sinks, key=lambda name: sinks[name]["arrival"])
                spread = sinks[last]["arrival"] - sinks[first]["arrival"]
                mean = statistics.mean(pin["arrival"] for pin in sinks.values())
                print(f"{level:<9} {clock:<9} {corner:<6} {spread:>7.2f} {mean:>7.2f}  "
                      f"{first} {sinks[first]['arrival']:.2f} {where(sinks[first])} / "
                      f"{last} {sinks[last]['arrival']:.2f} {where(sinks[last])}")
    runs = {}
    for item in args.signoff:
        level, _, run = item.partition("=")
        try:
            runs[level] = signoff_sinks(Path(run))
        except ValueError as error:
            return fail(str(error))
        for (clock, corner), sinks in sorted(runs[level].items()):
            first = min(sinks, key=sinks.get)
            last = max(sinks, key=sinks.get)
            print(f"{level:<9} {clock:<9} {corner:<6} {sinks[last] - sinks[first]:>7.2f} "
                  f"{statistics.mean(sinks.values()):>7.2f}  {first} {sinks[first]:.2f} / {last} {sinks[last]:.2f} "
                  f"(sign-off, {run})")
    for level, sinks in runs.items():
        if level not in (before, after):
            return fail(f"sign-off run of {level}, which is neither --before nor --after")
        for corner, signoff_corner in (("slow", "SS"), ("fast", "FF")):
            ours = tables[level, corner].pins
            gaps = [value - ours[pin]["arrival"] for (clock, name), run_sinks in sinks.items()
                    if name == signoff_corner for pin, value in run_sinks.items()]
            if not gaps:
                return fail(f"no sign-off sinks of {level} at {signoff_corner}")
            print(f"{level:<9} sign-off {signoff_corner} less this {corner} table: {len(gaps)} register clock pins, "
                  f"mean {statistics.mean(gaps):+.3f}, from {min(gaps):+.3f} to {max(gaps):+.3f} ps")
    if before in runs and after in runs:
        print("\nSign-off's register arrivals, after minus before")
        print(f"{'clock':<9} {'corner':<6} {'sinks':>6} {'changed':>8} {'>=1 ps':>7} {'mean':>6} {'worst':>6}  worst sink")
        for key in sorted(runs[before]):
            old_sinks, new_sinks = runs[before][key], runs[after].get(key, {})
            if set(old_sinks) != set(new_sinks):
                return fail(f"sign-off runs have different sinks of {key[0]} at {key[1]}")
            deltas = {pin: new_sinks[pin] - old_sinks[pin] for pin in old_sinks}
            worst = max(deltas, key=lambda pin: abs(deltas[pin]))
            print(f"{key[0]:<9} {key[1]:<6} {len(deltas):>6} {sum(abs(d) >= threshold for d in deltas.values()):>8} "
                  f"{sum(abs(d) >= 1.0 for d in deltas.values()):>7} {statistics.mean(deltas.values()):>+6.2f} "
                  f"{deltas[worst]:>+6.2f}  {worst}")

    # Where the sinks changed: leaf nets and blocks, slow corner
    old, new = tables[before, "slow"], tables[after, "slow"]
    sinks = old.sinks()
    deltas = {name: new.pins[name]["arrival"] - pin["arrival"] for name, pin in sinks.items()}
    by_net = defaultdict(list)
    by_block = defaultdict(list)
    for name, pin in sinks.items():
        by_net[pin["net"]].append(name)
        by_block[(pin["clock"], block_of(name))].append(deltas[name])
    print("\nNets of the sinks by mean change, slow corner (the 15 largest)")
    print(f"{'net':<28} {'clock':<9} {'driver at':<16} {'sinks':>5} {'mean':>6} {'worst':>6}")
    ranked = sorted(by_net, key=lambda net: -statistics.mean(deltas[name] for name in by_net[net]))
    for net in ranked[:15]:
        names = by_net[net]
        driver = old.drivers.get(net)
        place = where(old.pins[driver]) if driver else ""
        print(f"{net:<28} {sinks[names[0]]['clock']:<9} {place:<16} {len(names):>5} "
              f"{statistics.mean(deltas[name] for name in names):>+6.2f} {max(deltas[name] for name in names):>+6.2f}")
    print("\nSinks by block, slow corner")
    print(f"{'clock':<9} {'block':<30} {'sinks':>6} {'changed':>8} {'mean':>6} {'worst':>6}")
    for (clock, block), values in sorted(by_block.items(), key=lambda item: -statistics.mean(item[1])):
        if max(abs(value) for value in values) < threshold:
            continue
        print(f"{clock:<9} {block:<30} {len(values):>6} {sum(abs(v) >= threshold for v in values):>8} "
              f"{statistics.mean(values):>+6.2f} {max(values, key=abs):>+6.2f}")
    unchanged = sum(1 for (clock, block), values in by_block.items() if max(abs(v) for v in values) < threshold)
    print(f"({unchanged} other blocks: no sink changed by {threshold} ps or more)")

    # Stages: each clock net's own change, its driver's delay and its wire to each load
    stage = {}
    for corner in CORNERS:
        old, new = tables[before, corner], tables[after, corner]
        for net, driver in old.drivers.items():
            if old.pins[driver]["arrival"] is None or new.pins[driver]["arrival"] is None:
                continue
            shift = new.pins[driver]["arrival"] - old.pins[driver]["arrival"]
            cell_input = old.cell_input.get(driver.rsplit("/", 1)[0])
            inherited = 0.0
            if cell_input and old.pins[cell_input]["arrival"] is not None:
                inherited = new.pins[cell_input]["arrival"] - old.pins[cell_input]["arrival"]
            wires = {}
            for load in old.loads[net]:
                if old.pins[load]["arrival"] is None or new.pins[load]["arrival"] is None:
                    continue
                wires[load] = new.pins[load]["arrival"] - old.pins[load]["arrival"] - shift
            stage[net, corner] = (shift - inherited, wires)

    # Capacitance of the clock nets in both parasitics files
    clock_nets = set(tables[before, "slow"].drivers)
    try:
        caps_before = spef_nets(Path(tables[before, "slow"].header["parasitics"]), clock_nets)
        caps_after = spef_nets(Path(tables[after, "slow"].header["parasitics"]), clock_nets)
    except (OSError, ValueError) as error:
        return fail(str(error))
    missing = clock_nets - set(caps_before) - {"clk", "apb_pclk"} | clock_nets - set(caps_after) - {"clk", "apb_pclk"}
    if missing:
        return fail(f"{len(missing)} clock nets missing from a SPEF, such as {sorted(missing)[0]}")

    def coupling(caps, net, only=None):
        if net not in caps:
            return 0.0
        return sum(value for other, value in caps[net]["coupling"].items() if only is None or other in only)

    def total(caps, net):
        return caps[net]["total"] if net in caps else 0.0

    beside = {net for net in clock_nets if coupling(caps_after, net, changed) >= args.beside_ff}
    print(f"\nTree stages whose own delay changed by {args.stage_threshold} ps or more at the slow corner "
          f"(driver delay, and the largest change of wire delay to a load)")
    print(f"{'net':<28} {'driver at':<16} {'loads':>5} {'driver':>6} {'wire':>6} {'total fF':>15} "
          f"{'coupling fF':>15} {'to changed':>13}  changed nets beside it (fF)")
    listed = []
    for net in clock_nets:
        own, wires = stage.get((net, "slow"), (0.0, {}))
        wire = max(wires.values(), key=abs) if wires else 0.0
        if max(abs(own), abs(wire)) >= args.stage_threshold:
            listed.append((own + wire, net, own, wire))
    for _, net, own, wire in sorted(listed, reverse=True):
        driver = tables[before, "slow"].drivers[net]
        neighbours = sorted(((value, other) for other, value in caps_after.get(net, {"coupling": {}})["coupling"].items()
                             if other in changed), reverse=True)
        names = ", ".join(f"{other} {value:.3f}" for value, other in neighbours[:3])
        if len(neighbours) > 3:
            names += f" and {len(neighbours) - 3} more"
        print(f"{net:<28} {where(tables[before, 'slow'].pins[driver]):<16} {len(tables[before, 'slow'].loads[net]):>5} "
              f"{own:>+6.2f} {wire:>+6.2f} {total(caps_before, net):>7.2f}>{total(caps_after, net):<7.2f} "
              f"{coupling(caps_before, net):>7.2f}>{coupling(caps_after, net):<7.2f} "
              f"{coupling(caps_before, net, changed):>6.3f}>{coupling(caps_after, net, changed):<6.3f}  {names}")

    # Clock nets as a whole: capacitance change beside changed nets and elsewhere
    print("\nClock nets' capacitance, after minus before (fF)")
    print(f"{'group':<28} {'nets':>5} {'total':>8} {'coupling':>9} {'to changed':>15} {'cap changed':>11}")
    print(f"A clock net is beside the changed nets where its coupling to them is {args.beside_ff} fF or more.")
    groups = (("beside a changed net", beside), ("not beside a changed net", clock_nets - beside))
    for label, members in groups:
        members = [net for net in members if net in caps_before and net in caps_after]
        delta_total = sum(total(caps_after, net) - total(caps_before, net) for net in members)
        delta_coupling = sum(coupling(caps_after, net) - coupling(caps_before, net) for net in members)
        to_changed_before = sum(coupling(caps_before, net, changed) for net in members)
        to_changed = sum(coupling(caps_after, net, changed) for net in members)
        moved = sum(abs(total(caps_after, net) - total(caps_before, net)) >= 0.01 for net in members)
        print(f"{label:<28} {len(members):>5} {delta_total:>+8.3f} {delta_coupling:>+9.3f} "
              f"{to_changed_before:>7.3f}>{to_changed:<7.3f} {moved:>11}")

    # Each sink's change split over the stages of its path: stages on trunk and leaf nets beside a
    # changed net, stages behind such a net (whose input slew it changed), and the others. A trunk
    # net drives tree buffers and clock gates, and no register or macro.
    old = tables[before, "slow"]
    trunks = {net for net in clock_nets
              if old.loads[net] and all(old.pins[load]["kind"] in ("tree", "gate") for load in old.loads[net])}
    print("\nSink changes split over the stages of each path (slow corner)")
    print(f"{'clock':<9} {'sinks':>6} {'mean':>6} {'trunk':>6} {'leaf':>6} {'behind':>7} {'other':>6}  "
          f"worst sink: change = trunk + leaf + behind + other")
    worst_sinks = {}
    for clock in clocks:
        split = {}
        for name in old.sinks(clock):
            steps = []
            pin = name
            for _ in range(64):
                net = old.pins[pin]["net"]
                own, wires = stage.get((net, "slow"), (0.0, {}))
                steps.append((net, own + wires.get(pin, 0.0)))
                driver, cell_input = old.upstream(pin)
                if cell_input is None:
                    break
                pin = cell_input
            parts = [0.0, 0.0, 0.0, 0.0]
            upstream_beside = False
            for net, step in reversed(steps):
                if net in beside:
                    parts[0 if net in trunks else 1] += step
                    upstream_beside = True
                elif upstream_beside:
                    parts[2] += step
                else:
                    parts[3] += step
            split[name] = parts
        worst = max(split, key=lambda name: sum(split[name]))
        worst_sinks[clock] = worst
        means = [statistics.mean(parts[index] for parts in split.values()) for index in range(4)]
        print(f"{clock:<9} {len(split):>6} {sum(means):>+6.2f} {means[0]:>+6.2f} {means[1]:>+6.2f} {means[2]:>+7.2f} "
              f"{means[3]:>+6.2f}  {worst}: {sum(split[worst]):+.2f} = "
              + " ".join(f"{part:+.2f}" for part in split[worst]))
        other = max(split, key=lambda name: abs(split[name][3]))
        print(f"{'':<48}  largest other part: {other} {split[other][3]:+.2f}")
    print(f"{len(trunks)} trunk nets, {len(beside & trunks)} of them beside a changed net; "
          f"{len(beside - trunks)} leaf nets beside a changed net")

    # Path of each clock's most delayed sink, root first
    for clock, sink in sorted(worst_sinks.items()):
        print(f"\nPath to {sink}, slow corner: each stage's own change (driver, wire to the next pin), capacitance in fF")
        print(f"{'net':<28} {'driver':<40} {'driver':>6} {'wire':>6} {'total fF':>15} {'to changed':>10}")
        steps = []
        pin = sink
        for _ in range(64):
            net = old.pins[pin]["net"]
            driver, cell_input = old.upstream(pin)
            own, wires = stage.get((net, "slow"), (0.0, {}))
            steps.append((net, driver or "-", own, wires.get(pin, 0.0)))
            if cell_input is None:
                break
            pin = cell_input
        for net, driver, own, wire in reversed(steps):
            print(f"{net:<28} {driver:<40} {own:>+6.2f} {wire:>+6.2f} "
                  f"{total(caps_before, net):>7.2f}>{total(caps_after, net):<7.2f} {coupling(caps_after, net, changed):>10.3f}")

    # The egress ready path's slack and its two clock arrivals
    print("\nm_axis_tready worst setup path, slow corner, with this session's reference register for the input delay")
    for level in (before, after):
        report = tables[level, "slow"].report
        slack = endpoint = None
        edge = 0.0
        clock_pins = []
        for line in report:
            words = line.split()
            if re.search(r"clock \S+ \(rise edge\)", line):
                edge = float(words[1])
            elif re.search(r"\^ \S+/CLK \(", line):
                clock_pins.append((words[-2], float(words[1]) - edge))
            elif line.startswith("Endpoint:"):
                endpoint = words[1]
            elif words[-1:] == ["(MET)"] or words[-1:] == ["(VIOLATED)"]:
                slack = float(words[0])
        if slack is None or endpoint is None or len(clock_pins) < 2:
            return fail(f"{level}: no m_axis_tready path in the table")
        print(f"{level:<9} slack {slack:+.2f} to {endpoint}; reference {clock_pins[0][0]} late at "
              f"{clock_pins[0][1]:.2f}, capture {clock_pins[-1][0]} early at {clock_pins[-1][1]:.2f}")

    if args.sinks_out:
        with args.sinks_out.open("w") as out:
            out.write("clock\tkind\tsink\tnet\tx_um\ty_um\t" +
                      "\t".join(f"{level}_{corner}_ps" for level in (before, after) for corner in CORNERS) + "\n")
            for name, pin in sorted(tables[before, "slow"].sinks().items()):
                times = [f"{tables[level, corner].pins[name]['arrival']:.3f}" for level in (before, after) for corner in CORNERS]
                out.write(f"{pin['clock']}\t{pin['kind']}\t{name}\t{pin['net']}\t{pin['x']}\t{pin['y']}\t" + "\t".join(times) + "\n")
        print(f"\nclock_arrival: wrote {args.sinks_out}")
    print("clock_arrival: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
