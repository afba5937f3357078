#!/usr/bin/env python3
"""Find the endpoints whose cones the ECO changes and write the patch of the routed database.

Endpoints are register inputs, clock-gate enables, macro inputs and output ports, matched by
name between the base's synthesized netlist, the patched RTL's synthesized netlist and the
base's final netlist. A changed cone is rebuilt in the final netlist from the new netlist's
gates, reusing every existing net that computes the same function of the same leaves.
"""

import argparse
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import CONSTANTS, Design, Simulation, read_liberty, structure_hashes  # noqa: E402

BUFFER_FUNCTIONS = {"A", "(A)"}


def clock_nets(design, roots):
    """Nets of the clock trees below the given ports, through buffers, inverters and clock gates."""
    found = set()
    pending = [root for root in roots if root in design.driver]
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for inst, pin in design.loads.get(net, []):
            if inst == "port":
                continue
            kind = design.kind(inst)
            master, pins = design.instances[inst]
            cell = design.cell(master)
            if kind == "clock_gate" and pin in cell.clocks:
                pending.extend(net for name, net in pins.items() if name in cell.outputs)
            elif kind == "logic" and len(cell.inputs) == 1:
                pending.extend(net for name, net in pins.items() if name in cell.outputs)
    return found


def clock_sources(design, roots):
    """For every register and macro: the clock gate or port that its clock pin hangs from."""
    sources = {}
    gated = defaultdict(set)
    for name, (master, pins) in design.instances.items():
        kind = design.kind(name)
        if kind not in ("register", "macro"):
            continue
        cell = design.cell(master)
        for pin in cell.clocks:
            net = pins.get(pin)
            for _ in range(64):
                source = design.driver.get(net)
                if source is None:
                    break
                inst, out = source
                if inst == "port":
                    sources[name] = f"port:{out}"
                    break
                if design.kind(inst) == "clock_gate":
                    sources[name] = f"gate:{inst}"
                    gated[inst].add(name)
                    break
                inst_master, inst_pins = design.instances[inst]
                inputs = design.cell(inst_master).inputs
                if len(inputs) != 1:
                    break
                net = inst_pins[inputs[0]]
    return sources, gated


def endpoints(design, scan_pins, scan_outputs, gate_names):
    found = {}
    for name, (master, pins) in design.instances.items():
        kind = design.kind(name)
        cell = design.cell(master)
        if kind == "logic":
            continue
        for pin in cell.inputs:
            if pin in cell.clocks or pin in scan_pins:
                continue
            if kind == "clock_gate":
                if pin == "SE":
                    continue
                found[f"gate:{gate_names.get(name, name)}:{pin}"] = (name, pin)
            elif kind == "macro":
                for bit in (bit for bit in pins if bit == pin or bit.startswith(pin + "[")):
                    found[f"macro:{name}:{bit}"] = (name, bit)
            else:
                found[f"register:{name}:{pin}"] = (name, pin)
    for port, direction in design.ports.items():
        if direction == "output" and not any(port == item or port.startswith(item + "[") for item in scan_outputs):
            found[f"port:{port}"] = ("port", port)
    return found


def endpoint_net(design, pin):
    inst, name = pin
    if inst == "port":
        return name
    return design.instances[inst][1].get(name)


def forward_cone(design, starts):
    """Nets driven by logic below the start nets, in an order where every input comes first."""
    cone = set()
    pending = list(starts)
    while pending:
        net = pending.pop()
        for inst, _ in design.loads.get(net, []):
            if inst == "port" or design.kind(inst) != "logic":
                continue
            master, pins = design.instances[inst]
            for pin in design.cell(master).outputs:
                out = pins.get(pin)
                if out is not None and out not in cone:
                    cone.add(out)
                    pending.append(out)
    waiting = {}
    for net in cone:
        inst, _ = design.driver[net]
        master, pins = design.instances[inst]
        waiting[net] = sum(1 for pin in design.cell(master).inputs if pins.get(pin) in cone)
    order = [net for net, count in waiting.items() if count == 0]
    position = 0
    while position < len(order):
        net = order[position]
        position += 1
        for inst, _ in design.loads.get(net, []):
            if inst == "port" or design.kind(inst) != "logic":
                continue
            master, pins = design.instances[inst]
            for pin in design.cell(master).outputs:
                out = pins.get(pin)
                if out in waiting:
                    waiting[out] -= 1
                    if waiting[out] == 0:
                        order.append(out)
    if len(order) != len(cone):
        raise ValueError("combinational loop below the changed nets")
    return order


def backward_cone(design, starts):
    cone = set()
    pending = list(starts)
    while pending:
        net = pending.pop()
        if net in cone:
            continue
        cone.add(net)
        source = design.driver.get(net)
        if source is None or source[0] == "port" or design.kind(source[0]) != "logic":
            continue
        master, pins = design.instances[source[0]]
        pending.extend(pins[pin] for pin in design.cell(master).inputs if pin in pins)
    return cone


def trial_loads(final, simulation, head, loads, value, net_points, points, wanted, wrong):
    """The loads of a layout net, if giving them the new value mends some endpoint, breaks none,
    and leaves no endpoint changed but still wrong; else none."""
    saved = {}
    for inst, pin in loads:
        saved[(inst, pin)] = final.instances[inst][1][pin]
        final.instances[inst][1][pin] = "__trial__"
    trial = {"__trial__": value}
    starts = []
    try:
        for inst, pin in loads:
            if final.kind(inst) != "logic":
                continue
            master, pins = final.instances[inst]
            for out in final.cell(master).outputs:
                if out in pins:
                    starts.append(pins[out])
                    trial[pins[out]] = simulation.gate_value(pins[out], trial)
        for item in forward_cone(final, starts):
            if item not in trial:
                trial[item] = simulation.gate_value(item, trial)
    finally:
        for (inst, pin), net in saved.items():
            final.instances[inst][1][pin] = net
    better = worse = 0
    for key in net_points.get(head, []):
        if points[key] in loads:
            better += key in wrong and value == wanted[key][0]
            worse += key not in wrong and value != wanted[key][0]
    for item, item_value in trial.items():
        for key in net_points.get(item, []):
            better += key in wrong and item_value == wanted[key][0]
            worse += key not in wrong and item_value != wanted[key][0]
    return loads if better and not worse else []


class Patch:
    """Edits of the final netlist, kept in its model so that every step can be simulated."""

    def __init__(self, new, final, new_sim, final_sim):
        self.new = new
        self.final = final
        self.new_sim = new_sim
        self.final_sim = final_sim
        self.resolved = {}
        self.cells = []
        self.nets = []
        self.rewires = []
        self.ties = 0
        self.by_function = defaultdict(list)
        for net in list(final.driver):
            value, support = final_sim.net(net)
            if 0 < value < final_sim.mask:
                self.by_function[(value, support)].append(net)

    def new_net(self, name):
        net = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        while net in self.final.driver or net in self.final.loads or net in self.nets:
            net += "_"
        self.nets.append(net)
        return net

    def new_name(self, name):
        name = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")
        while name in self.final.instances:
            name += "_"
        return name

    def choose(self, candidates):
        """Prefer the net that synthesis wrote, then the one with fewest loads."""
        def rank(net):
            inst, _ = self.final.driver[net]
            layout_buffer = inst != "port" and not inst.startswith("_") and "$" not in inst
            return (layout_buffer, len(self.final.loads.get(net, [])), net)
        return min(candidates, key=rank)

    def resolve(self, net):
        """The layout net that carries a net of the new netlist, built from its gates where none does."""
        if net in self.resolved:
            return self.resolved[net]
        if net in CONSTANTS:
            tie = self.tie(CONSTANTS[net])
            self.resolved[net] = tie
            return tie
        key = self.new_sim.leaf_key(net)
        if key is not None:
            kind, _, rest = key.partition(":")
            if kind == "port":
                result = rest
            elif kind in ("register", "macro"):
                inst, _, pin = rest.rpartition(":")
                if inst in self.final.instances:
                    result = self.final.instances[inst][1].get(pin)
                    if result is None:
                        raise ValueError(f"{inst}/{pin} is unconnected in the layout")
                else:
                    result = self.new_net(f"{inst}_{pin}")
            else:
                raise ValueError(f"net {net} of the new netlist comes from {key}")
            self.resolved[net] = result
            return result
        value, support = self.new_sim.net(net)
        candidates = self.by_function.get((value, support)) if 0 < value < self.new_sim.mask else None
        if candidates:
            result = self.choose([item for item in candidates if item in self.final.driver])
            self.resolved[net] = result
            return result
        inst, _ = self.new.driver[net]
        master, pins = self.new.instances[inst]
        cell = self.new.cell(master)
        outputs = {}
        for pin in cell.outputs:
            if pins.get(pin) is not None:
                outputs[pin] = self.new_net(pins[pin])
                self.resolved[pins[pin]] = outputs[pin]
        connections = dict(outputs)
        for pin in cell.inputs:
            if pin in pins:
                connections[pin] = self.resolve(pins[pin])
        name = self.new_name(inst)
        self.final.add_instance(name, master, connections)
        self.cells.append(name)
        return self.resolved[net]

    def tie(self, level):
        self.ties += 1
        master = "TIEHIx1_ASAP7_75t_R" if level else "TIELOx1_ASAP7_75t_R"
        name = self.new_name(f"tie_{self.ties}")
        net = self.new_net(name)
        self.final.add_instance(name, master, {"H" if level else "L": net})
        self.cells.append(name)
        return net

    def inverter(self, net):
        if ("inverse", net) in self.resolved:
            return self.resolved[("inverse", net)]
        name = self.new_name(f"inverse_{net}")
        out = self.new_net(name)
        self.final.add_instance(name, "INVx1_ASAP7_75t_R", {"A": net, "Y": out})
        self.cells.append(name)
        self.resolved[("inverse", net)] = out
        return out

    def combine(self, net, leaf, operation):
        """A new gate of a layout net and a new register's output."""
        other = leaf if operation in ("and", "or") else self.inverter(leaf)
        name = self.new_name(f"{operation}_{net}")
        out = self.new_net(name)
        master = "AND2x2_ASAP7_75t_R" if operation.startswith("and") else "OR2x2_ASAP7_75t_R"
        self.final.add_instance(name, master, {"A": net, "B": other, "Y": out})
        self.cells.append(name)
        return out

    def rewire(self, inst, pin, net):
        old = self.final.connect(inst, pin, net)
        self.rewires.append((inst, pin, old, net))
        return old


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--new-synth", required=True)
    parser.add_argument("--layout", required=True, help="the base's final netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk", "apb_pclk"])
    parser.add_argument("--scan-pins", nargs="+", default=["SI", "SE"])
    parser.add_argument("--scan-outputs", nargs="+", default=["scan_out"])
    parser.add_argument("--width", type=int, default=2048, help="random vectors a net")
    parser.add_argument("--search-seconds", type=float, default=300, help="time for the search of rectification points")
    parser.add_argument("--leaves", type=int, default=8, help="entering leaves tried, those that most endpoints gain first")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    base = Design(args.base_synth, args.top, cells)
    new = Design(args.new_synth, args.top, cells)
    final = Design(args.layout, args.top, cells)

    # Clock gates of the new netlist, named as in the layout by the registers they gate
    new_sources, new_gated = clock_sources(new, args.clocks)
    final_sources, final_gated = clock_sources(final, args.clocks)
    by_registers = {frozenset(registers): name for name, registers in final_gated.items()}
    gate_names = {}
    faults = []
    for name, registers in new_gated.items():
        kept = frozenset(register for register in registers if register in final.instances)
        if kept in by_registers:
            gate_names[name] = by_registers[kept]
        else:
            faults.append(f"clock gate {name} of the new netlist gates registers that no gate of the layout gates alone")
    for name, source in new_sources.items():
        if source.startswith("gate:"):
            source = "gate:" + gate_names.get(source[5:], source[5:])
        if name in final_sources and final_sources[name] != source:
            faults.append(f"{name} is clocked from {source} in the new netlist, from {final_sources[name]} in the layout")
        if name not in final.instances and source != f"port:{args.clocks[0]}":
            faults.append(f"new register {name} is clocked from {source}, not straight from {args.clocks[0]}")

    new_registers = sorted(name for name in new.instances if new.kind(name) == "register" and name not in final.instances)
    old_registers = sorted(name for name in final.instances if final.kind(name) == "register" and name not in new.instances)
    for name in new_registers:
        if not re.match(r"DFFHQNx\d_ASAP7_75t_(L|R|SL)$", new.instances[name][0]):
            faults.append(f"new register {name} is a {new.instances[name][0]}, which has no scan twin")
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        return 1

    # Endpoints whose function changed
    leaf_index = {}
    new_sim = Simulation(new, args.width, leaf_index)
    final_sim = Simulation(final, args.width, leaf_index)
    base_shape = structure_hashes(base)
    new_shape = structure_hashes(new)
    new_points = endpoints(new, args.scan_pins, args.scan_outputs, gate_names)
    final_points = endpoints(final, args.scan_pins, args.scan_outputs, {})
    base_points = endpoints(base, args.scan_pins, args.scan_outputs, {})
    added = sorted(set(new_points) - set(final_points))
    removed = sorted(set(final_points) - set(new_points))
    common = sorted(set(new_points) & set(final_points))
    # Endpoints compare by value. A support that differs at equal values is structural (a leaf
    # that the new gates read but that cannot change the result on any vector), and is only counted.
    wanted = {key: new_sim.net(endpoint_net(new, new_points[key])) for key in common}
    changed = [key for key in common if wanted[key][0] != final_sim.net(endpoint_net(final, final_points[key]))[0]]
    support_only = [key for key in common if key not in set(changed)
                    and wanted[key][1] != final_sim.net(endpoint_net(final, final_points[key]))[1]]
    restructured = [key for key in common if key not in set(changed) and key in base_points
                    and base_shape(endpoint_net(base, base_points[key])) != new_shape(endpoint_net(new, new_points[key]))]
    for key in added:
        if not key.startswith("register:") or key.split(":")[1] not in new_registers:
            print(f"FAIL: endpoint {key} of the new netlist is missing from the layout")
            return 1

    # New registers, as scan flops, so that their outputs can be reused at once
    patch = Patch(new, final, new_sim, final_sim)
    for name in new_registers:
        master, pins = new.instances[name]
        patch.resolved[pins["QN"]] = patch.new_net(f"{name}_QN")
        final.add_instance(name, re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master), {"QN": patch.resolved[pins["QN"]]})
    final_sim.values.clear()
    final_sim.supports.clear()

    # Rectification points. The change enters where a new register meets the old logic, so we
    # try each layout net in the cones of the changed endpoints with one new register ANDed or
    # ORed in, and keep a net whose new function mends endpoints and breaks none. Nets whose change
    # best covers the endpoints' differences are tried first.
    points = {key: final_points[key] for key in common}
    mask = (1 << args.width) - 1
    # Leaves that the changed endpoints read now and did not before: new registers, or old ones
    # that the change brings in.
    keys = {index: key for key, index in leaf_index.items()}
    entering = Counter()
    for key in changed:
        gained = wanted[key][1] & ~final_sim.net(endpoint_net(final, final_points[key]))[1]
        index = 0
        while gained >> index:
            if gained >> index & 1:
                entering[index] += 1
            index += 1
    leaves = []
    for index, _ in entering.most_common():
        kind, _, rest = keys[index].partition(":")
        inst, _, pin = rest.rpartition(":")
        if kind == "register" and inst in final.instances:
            net = final.instances[inst][1][pin]
            leaves.append((net, final_sim.net(net)[0]))
        elif kind == "port":
            leaves.append((rest, final_sim.net(rest)[0]))
        if len(leaves) == args.leaves:
            break
    print(f"leaves entering the changed cones: {len(leaves)}", flush=True)

    def point_nets():
        found = defaultdict(list)
        for key, pin in points.items():
            found[endpoint_net(final, pin)].append(key)
        return found

    net_points = point_nets()
    wrong = set(changed)
    accepted = []
    tried = set()
    started = time.monotonic()
    while wrong and time.monotonic() - started < args.search_seconds:
        differences = 0
        for key in wrong:
            differences |= final_sim.net(endpoint_net(final, points[key]))[0] ^ wanted[key][0]
        ranked = []
        for net in backward_cone(final, [endpoint_net(final, points[key]) for key in wrong]):
            source = final.driver.get(net)
            if source is None or source[0] == "port" or final.kind(source[0]) != "logic":
                continue
            value = final_sim.net(net)[0]
            for leaf, leaf_value in leaves:
                for operation in ("and", "and_not", "or", "or_not"):
                    other = leaf_value if operation in ("and", "or") else mask ^ leaf_value
                    changed_value = value & other if operation.startswith("and") else value | other
                    change = value ^ changed_value
                    overlap = bin(change & differences).count("1")
                    if overlap and (net, leaf, operation) not in tried:
                        ranked.append((overlap - bin(change & ~differences).count("1"), net, leaf, operation, changed_value))
        ranked.sort(key=lambda item: -item[0])
        found = False
        for score, net, leaf, operation, changed_value in ranked[:40]:
            if time.monotonic() - started > args.search_seconds:
                break
            tried.add((net, leaf, operation))
            loads = [item for item in final.loads.get(net, []) if item[0] != "port"]
            if not trial_loads(final, final_sim, net, loads, changed_value, net_points, points, wanted, wrong):
                continue
            target = patch.combine(net, leaf, operation)
            for inst, pin in loads:
                patch.rewire(inst, pin, target)
            final_sim.values.clear()
            final_sim.supports.clear()
            net_points = point_nets()
            before = len(wrong)
            wrong = {key for key in wrong if final_sim.net(endpoint_net(final, points[key]))[0] != wanted[key][0]}
            accepted.append((net, f"{operation} {leaf}", len(loads), before - len(wrong)))
            print(f"rectified {net} by {operation} {leaf}: {before - len(wrong)} endpoints mended, "
                  f"{len(wrong)} left, {time.monotonic() - started:.0f} s", flush=True)
            found = True
            break
        if not found:
            break

    # Endpoints left over: their cones are rebuilt from the new netlist
    for key in sorted(wrong):
        target = patch.resolve(endpoint_net(new, new_points[key]))
        inst, pin = points[key]
        net = endpoint_net(final, (inst, pin))
        # Rewire ahead of the endpoint's own buffers (hold or load), which serve it alone.
        while net != target and net in final.driver and final.driver[net][0] != "port" \
                and len(final.loads.get(net, [])) == 1:
            driver, _ = final.driver[net]
            master, pins = final.instances[driver]
            cell = final.cell(master)
            if final.kind(driver) != "logic" or len(cell.inputs) != 1 \
                    or list(cell.outputs.values())[0] not in BUFFER_FUNCTIONS:
                break
            inst, pin = driver, cell.inputs[0]
            net = pins[pin]
        if net == target:
            continue
        if inst == "port":
            print(f"FAIL: output port {pin} is driven by changed logic without a buffer")
            return 1
        patch.rewire(inst, pin, target)
    for name in new_registers:
        final.connect(name, "D", patch.resolve(new.instances[name][1]["D"]))

    # Removed registers, then the gates that no longer drive anything
    touched = [old for _, _, old, _ in patch.rewires]
    for name in old_registers:
        master, pins = final.instances[name]
        touched.extend(net for pin, net in pins.items() if final.pin_direction(master, pin) == "input")
        final.remove_instance(name)
    clocks = clock_nets(final, args.clocks)
    dead = []
    while touched:
        net = touched.pop()
        if final.loads.get(net) or net not in final.driver or net in clocks:
            continue
        inst, _ = final.driver[net]
        if inst == "port" or final.kind(inst) != "logic":
            continue
        master, pins = final.instances[inst]
        if any(final.loads.get(pins[pin]) for pin in final.cell(master).outputs if pin in pins):
            continue
        touched.extend(net for pin, net in pins.items() if final.pin_direction(master, pin) == "input")
        dead.append((inst, master, [pins[pin] for pin in final.cell(master).outputs if pin in pins]))
        final.remove_instance(inst)
    created = [name for name in patch.cells if name in final.instances]

    # The patched layout netlist must now compute what the new netlist does, endpoint by endpoint.
    check = Simulation(final, args.width, leaf_index)
    final_points = endpoints(final, args.scan_pins, args.scan_outputs, {})
    misses = [key for key in new_points if key not in final_points
              or check.net(endpoint_net(final, final_points[key]))[0] != new_sim.net(endpoint_net(new, new_points[key]))[0]]
    for key in misses[:20]:
        print(f"FAIL: endpoint {key} differs from the new netlist after the patch")
    if misses:
        return 1

    # Patch file
    lines = ["# ECO patch of the routed database, written by flow/eco_patch.py"]
    dead_nets = sorted({net for _, _, outputs in dead for net in outputs if net not in final.loads or not final.loads[net]})
    lines += [f"net {net}" for net in patch.nets if net in final.driver or final.loads.get(net)]
    lines += [f"cell {name} {final.instances[name][0]}" for name in created]
    for name in new_registers:
        master, pins = final.instances[name]
        lines.append(f"flop {name} {master} {pins['D']} {pins['QN']}")
    for name in created:
        lines += [f"connect {name} {pin} {net}" for pin, net in final.instances[name][1].items()]
    lines += [f"rewire {inst} {pin} {old} {net}" for inst, pin, old, net in patch.rewires]
    lines += [f"unflop {name}" for name in old_registers]
    lines += [f"remove {inst}" for inst, _, _ in dead]
    lines += [f"unnet {net}" for net in dead_nets]
    Path(args.patch).write_text("\n".join(lines) + "\n")

    # Report
    kinds = Counter(key.split(":")[0] for key in changed)
    report = [
        f"endpoints {len(new_points)} in the new netlist, {len(points) + len(removed)} in the layout",
        f"changed_endpoints {len(changed)} ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})",
        f"restructured_endpoints {len(restructured)} (other gates, same function, not patched)",
        f"support_only_endpoints {len(support_only)} (same values, other leaves read, not patched)",
        f"new_endpoints {len(added)}",
        f"removed_endpoints {len(removed)}",
        f"new_registers {len(new_registers)}",
        f"removed_registers {len(old_registers)}",
        f"rectified_nets {len(accepted)}",
        f"rebuilt_endpoints {len(wrong)}",
        f"cells_created {len(created) + len(new_registers)}",
        f"pins_rewired {len(patch.rewires)}",
        f"cells_swept {len(dead)}",
        "",
    ]
    report += [f"rectified {head} by {net}, {loads} loads, {count} endpoints" for head, net, loads, count in accepted]
    report += [f"rebuilt {key}" for key in sorted(wrong)]
    report += [f"new_register {name}" for name in new_registers]
    report += [f"removed_register {name}" for name in old_registers]
    report += [f"created {name} {final.instances[name][0]}" for name in created]
    report += [f"swept {inst} {master}" for inst, master, _ in dead]
    report += [f"changed {key}" for key in changed]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:12]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
