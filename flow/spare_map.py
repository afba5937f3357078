#!/usr/bin/env python3
"""Maps a patch in the pool's cell kinds onto the spare cells of a routed layout.

Each cell and flop of the patch takes a free spare of its own master. Cells are first given the
mean place of what they connect to, then the nearest spares, and then swaps and moves between
spares of one master that shorten the nets. The result is a metal patch: the spares used, the nets
to create, and the pins to connect or rewire. Cells that the patch removes stay where they are,
with their wiring, because a metal change can only leave them unloaded."""

import argparse
import collections
import re
import sys


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == master:
                master = None
    return sizes


def read_def(path, sizes):
    """Components with their centres in microns, port places, and each net's pins."""
    components = {}
    ports = {}
    nets = collections.defaultdict(list)
    section = None
    units = 1000.0
    net = None
    port = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and words[-1] == ";":
                section = words[0]
            elif words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                name, master = plain(words[1]), words[2]
                if "(" not in words:
                    continue
                at = words.index("(")
                x, y = float(words[at + 1]) / units, float(words[at + 2]) / units
                width, height = sizes.get(master, (0.0, 0.0))
                components[name] = (master, x + width / 2, y + height / 2)
            elif section == "PINS":
                if words[0] == "-":
                    port = plain(words[1])
                if port and ("PLACED" in words or "FIXED" in words):
                    at = words.index("(", max(i for i, w in enumerate(words) if w in ("PLACED", "FIXED")))
                    ports[port] = (float(words[at + 1]) / units, float(words[at + 2]) / units)
            elif section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    words = words[2:]
                if net is None:
                    continue
                # Connections come before the first option of the net.
                index = 0
                while index < len(words):
                    word = words[index]
                    if word in ("+", ";"):
                        net = None
                        break
                    if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        nets[net].append((plain(words[index + 1]), words[index + 2]))
                        index += 4
                        continue
                    index += 1
    return components, ports, nets


def read_patch(path):
    patch = collections.defaultdict(list)
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in ("net", "cell", "flop", "connect", "rewire", "remove", "unnet", "unflop"):
            sys.exit(f"unreadable patch line: {line.strip()}")
        patch[words[0]].append(words[1:])
    if patch["unflop"]:
        sys.exit("the patch removes a flop, which a metal change cannot do")
    return patch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch file in the pool's kinds (flow/eco_patch.py)")
    parser.add_argument("def_file", help="routed layout that holds the spare cells")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for cell sizes")
    parser.add_argument("--spares", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--avoid", default="", help="spares that the router could not reach, left unused")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R", help="the pool's buffer")
    parser.add_argument("--buffer-span", type=float, default=60.0, help="wire in um that a patch cell drives at most")
    parser.add_argument("--output", required=True, help="metal patch to write")
    parser.add_argument("--report", required=True, help="spares used by kind and each cell's place")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    components, ports, def_nets = read_def(args.def_file, sizes)
    patch = read_patch(args.patch)
    if not components or not def_nets:
        sys.exit(f"no components or nets read from {args.def_file}")

    # Patch cells with their masters; a flop is its D and QN connections.
    masters = {}
    pins = collections.defaultdict(dict)
    for name, master in patch["cell"]:
        masters[name] = master
    flop_outputs = {}
    for name, master, data, output in patch["flop"]:
        if not master.startswith("SDFH"):
            sys.exit(f"flop {name} is {master}, and the pool's flops are scan flops")
        masters[name] = master
        pins[name]["D"] = data
        flop_outputs[name] = output
    for name, pin, net in patch["connect"]:
        if name not in masters:
            sys.exit(f"connect on {name}, which the patch does not create")
        pins[name][pin] = net
    new_nets = {words[0] for words in patch["net"]}

    # Each input port drives only its own buffer, so the patch reads the buffer's output instead.
    pin_net = {member: net for net, members in def_nets.items() for member in members}
    port_buffered = {}
    for net, members in def_nets.items():
        loads = [(instance, pin) for instance, pin in members if instance != "PIN"]
        if len(loads) == len(members) or len(loads) != 1:
            continue
        instance = loads[0][0]
        if re.match(r"(BUF|HB)", components.get(instance, ("",))[0]) and (instance, "Y") in pin_net:
            port_buffered[net] = pin_net[(instance, "Y")]
    moved_from_ports = 0
    for name in pins:
        for pin, net in pins[name].items():
            if net in port_buffered:
                pins[name][pin] = port_buffered[net]
                moved_from_ports += 1

    # Spares by master, with their own output nets (a spare flop's QN carries its scan chain on)
    spares = collections.defaultdict(list)
    spare_nets = collections.defaultdict(dict)
    for net, members in def_nets.items():
        for instance, pin in members:
            if instance.startswith(args.spares):
                spare_nets[instance][pin] = net
    for name, (master, x, y) in components.items():
        if name.startswith(args.spares) and not master.startswith("TIE") and name not in args.avoid.split():
            spares[master].append(name)
    for master in set(masters.values()):
        needed = sum(1 for value in masters.values() if value == master)
        if len(spares[master]) < needed:
            sys.exit(f"{needed} cells of {master} in the patch, {len(spares[master])} spares")

    # Pins of each net after the patch: start pins less those rewired away, plus the patch's
    fixed = collections.defaultdict(list)
    rewired = {(instance, pin) for instance, pin, old, new in patch["rewire"]}
    touched = set(new_nets)
    for instance, pin, old, new in patch["rewire"]:
        touched.update((old, new))
    for name in masters:
        touched.update(pins[name].values())
    for net in touched:
        for instance, pin in def_nets.get(net, []):
            if (instance, pin) in rewired or instance not in components and instance != "PIN":
                continue
            if instance == "PIN":
                if pin not in ports:
                    sys.exit(f"port {pin} has no place in {args.def_file}")
                fixed[net].append(ports[pin])
            else:
                fixed[net].append(components[instance][1:])
    for instance, pin, old, new in patch["rewire"]:
        if instance not in components:
            sys.exit(f"rewire on {instance}, which is not in {args.def_file}")
        if (instance, pin) not in def_nets.get(old, []):
            sys.exit(f"{instance}/{pin} is not on {old} in {args.def_file}")
        fixed[new].append(components[instance][1:])
    for name, output in flop_outputs.items():
        fixed.setdefault(output, [])
    cell_nets = {name: sorted(set(pins[name].values()) | ({flop_outputs[name]} if name in flop_outputs else set()))
                 for name in masters}
    net_cells = collections.defaultdict(list)
    for name, nets in cell_nets.items():
        for net in nets:
            net_cells[net].append(name)
    for net in net_cells:
        if net not in new_nets and net not in def_nets and net not in flop_outputs.values():
            sys.exit(f"net {net} is neither in the layout nor created by the patch")

    # Mean places, by repeated averaging over each cell's nets
    centre = (sum(x for _, x, _ in components.values()) / len(components),
              sum(y for _, _, y in components.values()) / len(components))
    place = {name: centre for name in masters}
    for _ in range(60):
        for name in masters:
            points = []
            for net in cell_nets[name]:
                points += fixed[net]
                points += [place[other] for other in net_cells[net] if other != name]
            if points:
                place[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Nearest free spares, the most constrained cells first
    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    spare_place = {name: components[name][1:] for master in spares for name in spares[master]}
    assigned = {}
    used = set()
    candidates = []
    for name, master in masters.items():
        for spare in spares[master]:
            candidates.append((distance(place[name], spare_place[spare]), name, spare))
    candidates.sort()
    for _, name, spare in candidates:
        if name in assigned or spare in used:
            continue
        assigned[name] = spare
        used.add(spare)

    # Moves and swaps that shorten the half-perimeter of the cells' nets
    def net_length(net):
        points = list(fixed[net]) + [spare_place[assigned[other]] for other in net_cells[net]]
        if len(points) < 2:
            return 0.0
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def cells_length(names):
        nets = set()
        for name in names:
            nets.update(cell_nets[name])
        return sum(net_length(net) for net in nets)

    for _ in range(20):
        gained = False
        for name, master in masters.items():
            here = assigned[name]
            nearby = sorted(spares[master], key=lambda spare: distance(spare_place[spare], spare_place[here]))[:40]
            for spare in nearby:
                if spare == here:
                    continue
                owner = next((other for other, taken in assigned.items() if taken == spare), None)
                group = [name] if owner is None else [name, owner]
                before = cells_length(group)
                assigned[name] = spare
                if owner:
                    assigned[owner] = here
                if cells_length(group) < before - 1e-6:
                    used.discard(here)
                    used.add(spare)
                    if owner:
                        used.add(here)
                    here = spare
                    gained = True
                else:
                    assigned[name] = here
                    if owner:
                        assigned[owner] = spare
        if not gained:
            break

    # Long nets that patch cells and flops drive get spare buffers, so that no cell of the smallest drive
    # drives more than about --buffer-span um of wire. Loads are joined in a minimum spanning
    # tree from the driver; where a subtree's wire passes the span, a spare buffer near its root
    # drives it, and long edges get further buffers along them.
    rewires = [list(words) for words in patch["rewire"]]
    buffer_master = args.buffer
    free_buffers = [spare for spare in spares[buffer_master] if spare not in used]
    buffered = []

    def take_buffer(point, choices=None):
        if not free_buffers:
            sys.exit(f"no free spare {buffer_master} left to buffer a long net")
        spare = min(choices or free_buffers, key=lambda name: distance(spare_place[name], point))
        free_buffers.remove(spare)
        name = f"metal_buffer_{len(buffered)}"
        net = f"metal_buffered_{len(buffered)}"
        buffered.append(name)
        masters[name] = buffer_master
        assigned[name] = spare
        used.add(spare)
        new_nets.add(net)
        pins[name]["Y"] = net
        return name, net

    def move_loads(items, net):
        for kind, owner, pin in items:
            if kind == "cell":
                pins[owner][pin] = net
            else:
                owner[3] = net

    def step_towards(start, end, length):
        dx, dy = end[0] - start[0], end[1] - start[1]
        run = min(length, abs(dx))
        x = start[0] + (run if dx >= 0 else -run)
        rest = length - run
        y = start[1] + (min(rest, abs(dy)) if dy >= 0 else -min(rest, abs(dy)))
        return (x, y)

    span = args.buffer_span
    long_wires = []
    for name in list(masters):
        net = pins[name].get("Y") or flop_outputs.get(name)
        if not net or masters[name] == buffer_master and name in buffered:
            continue
        points = [spare_place[assigned[name]]]
        loads = [None]
        for other in masters:
            for pin, value in pins[other].items():
                if value == net and pin != "Y" and other != name:
                    points.append(spare_place[assigned[other]])
                    loads.append(("cell", other, pin))
        for words in rewires:
            if words[3] == net:
                points.append(components[words[0]][1:])
                loads.append(("rewire", words, words[1]))
        if len(points) < 2:
            continue

        # Minimum spanning tree from the driver
        parent = {0: None}
        best = {index: (distance(points[0], points[index]), 0) for index in range(1, len(points))}
        while best:
            index = min(best, key=lambda key: best[key][0])
            parent[index] = best.pop(index)[1]
            for other in best:
                if distance(points[index], points[other]) < best[other][0]:
                    best[other] = (distance(points[index], points[other]), index)
        children = collections.defaultdict(list)
        for index, up in parent.items():
            if up is not None:
                children[up].append(index)

        def visit(node):
            parts = []
            for child in children[node]:
                length, items = visit(child)
                parts.append([length + distance(points[node], points[child]), items, points[child]])
            settled = set()
            while sum(part[0] for part in parts if id(part) not in settled) > span:
                part = max((item for item in parts if id(item) not in settled), key=lambda item: item[0])
                if len(part[1]) == 1 and part[1][0][1] in buffered and distance(points[node], part[2]) <= span:
                    break
                buffer, buffer_net = take_buffer(part[2])
                move_loads(part[1], buffer_net)
                where = spare_place[assigned[buffer]]
                items = [("cell", buffer, "A")]
                # A repeater must lie within the span and at least half a span nearer the driver.
                # Where the pool has none, a buffer beside the driver drives the long wire, which is
                # reported, since spares off the way only lengthen it.
                while distance(points[node], where) > span:
                    gap = distance(points[node], where)
                    nearer = [spare for spare in free_buffers if distance(spare_place[spare], where) <= span
                              and distance(spare_place[spare], points[node]) <= gap - span / 2]
                    if not nearer:
                        beside = [spare for spare in free_buffers if distance(spare_place[spare], points[node]) <= span]
                        if not beside:
                            long_wires.append((net, gap))
                            break
                        repeater, repeater_net = take_buffer(points[node], beside)
                        long_wires.append((net, distance(spare_place[assigned[repeater]], where)))
                        move_loads(items, repeater_net)
                        where = spare_place[assigned[repeater]]
                        items = [("cell", repeater, "A")]
                        break
                    repeater, repeater_net = take_buffer(points[node], nearer)
                    move_loads(items, repeater_net)
                    where = spare_place[assigned[repeater]]
                    items = [("cell", repeater, "A")]
                part[:] = [distance(points[node], where), items, where]
                if part[0] > span:
                    settled.add(id(part))
            own = [loads[node]] if loads[node] else []
            return sum(part[0] for part in parts), own + [item for part in parts for item in part[1]]

        before = len(buffered)
        length, items = visit(0)
        move_loads(items, net)
        if len(buffered) > before:
            print(f"net {net}: {len(buffered) - before} spare buffers, {len(points) - 1} loads")

    # A flop's QN net is the spare flop's own, which carries the scan chain on.
    # New nets take the stage's own prefix, apart from the first ECO's nets.
    rename = {net: re.sub(r"^eco_", "metal_", net) for net in new_nets}
    for name, output in flop_outputs.items():
        spare_output = spare_nets[assigned[name]].get("QN")
        if not spare_output:
            sys.exit(f"spare flop {assigned[name]} has no QN net")
        rename[output] = spare_output

    with open(args.output, "w") as out:
        out.write(f"# Metal patch, written by flow/spare_map.py from {args.patch} and {args.def_file}\n")
        for name in masters:
            out.write(f"use {assigned[name]} {name} {masters[name]}\n")
        for net in sorted(new_nets):
            if net not in flop_outputs.values():
                out.write(f"net {rename[net]}\n")
        for name in masters:
            for pin, net in sorted(pins[name].items()):
                out.write(f"connect {assigned[name]} {pin} {rename.get(net, net)}\n")
        for instance, pin, old, new in rewires:
            out.write(f"rewire {instance} {pin} {rename.get(old, old)} {rename.get(new, new)}\n")

    with open(args.report, "w") as out:
        by_master = collections.Counter(masters.values())
        out.write("spares used by kind\n")
        for master in sorted(by_master):
            out.write(f"  {master:<24} {by_master[master]:4d} of {len(spares[master])}\n")
        out.write(f"  {'total':<24} {sum(by_master.values()):4d}\n")
        total = sum(net_length(net) for net in net_cells)
        out.write(f"half-perimeter of the patch's nets: {total:.1f} um\n")
        out.write(f"cells left in place unloaded (the patch's removals): {len(patch['remove'])}\n")
        out.write(f"spare buffers on long nets: {len(buffered)}\n")
        out.write(f"wires longer than the span with no repeater in reach: {len(long_wires)}\n")
        for net, gap in long_wires:
            out.write(f"  {rename.get(net, net)} {gap:.1f} um\n")
        out.write(f"inputs moved from a port to its buffer's output: {moved_from_ports}\n")
        out.write("cell spare distance_um_from_mean_place\n")
        for name in masters:
            if name in place:
                out.write(f"{name} {assigned[name]} {distance(place[name], spare_place[assigned[name]]):.1f}\n")
            else:
                out.write(f"{name} {assigned[name]} buffer\n")
    print(open(args.report).read().split("cell spare")[0], end="")


if __name__ == "__main__":
    main()
