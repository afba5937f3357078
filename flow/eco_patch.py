#!/usr/bin/env python3
"""Find the endpoints whose cones the ECO changes and write the patch of the routed database.

Endpoints are register inputs, clock-gate enables, macro inputs and output ports, matched by
name between the base's synthesized netlist, the patched RTL's synthesized netlist and the
base's final netlist. A changed cone is rebuilt in the final netlist from the new netlist's
gates, reusing every existing net that computes the same function of the same leaves.
"""

import argparse
import hashlib
import heapq
import multiprocessing
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_netlist  # noqa: E402
from eco_netlist import CONSTANTS, Design, Simulation, read_liberty, structure_hashes, write_verilog  # noqa: E402
from eco_sat import Cones, Encoder, compare  # noqa: E402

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


def scan_buffer(design, inst, scan_outputs):
    """Whether a cell is a single-input buffer that drives a scan output port."""
    master, pins = design.instances[inst]
    cell = design.cell(master)
    if design.kind(inst) != "logic" or len(cell.inputs) != 1:
        return False
    for pin in cell.outputs:
        for load, port in design.loads.get(pins.get(pin), []):
            if load == "port" and any(port == out or port.startswith(out + "[") for out in scan_outputs):
                return True
    return False


def endpoint_net(design, pin):
    inst, name = pin
    if inst == "port":
        return name
    return design.instances[inst][1].get(name)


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


def bit_positions(word):
    base = 0
    while word:
        low = (word & -word).bit_length() - 1
        yield base + low
        word >>= low + 1
        base += low + 1


def popcount(word):
    return bin(word).count("1")


def exact_slice(left, right, left_points, right_points, keys, width, held, limit, skip_changed, samples):
    leaf_index = {}
    left_sim = Simulation(left, width, leaf_index)
    right_sim = Simulation(right, width, leaf_index)
    encoder = Encoder(held=held)
    left_cones = Cones(encoder, left_sim)
    right_cones = Cones(encoder, right_sim)
    differ = {}
    undecided = []
    for key in keys:
        left_net = endpoint_net(left, left_points[key])
        right_net = endpoint_net(right, right_points[key])
        if skip_changed and left_sim.net(left_net)[0] != right_sim.net(right_net)[0]:
            continue
        verdict, models = compare(left_cones, left_net, right_cones, right_net, limit, samples, key)
        if verdict == "differ":
            differ[key] = [{**model, **held} for model in models]
        elif verdict == "undecided":
            undecided.append(key)
    return differ, undecided, encoder.merged


EXACT_JOB = {}


def exact_job(keys):
    job = EXACT_JOB
    return exact_slice(job["left"], job["right"], job["left_points"], job["right_points"], keys,
                       job["width"], job["held"], job["limit"], job["skip_changed"], job["samples"])


def exact_differences(left, right, left_points, right_points, keys, width, held, limit, jobs, skip_changed=False,
                      samples=0):
    """Endpoints of two netlists compared exactly: a SAT miter each, over leaves shared by name.

    Returns the endpoints that differ with a counterexample each, those left undecided, and the
    nets merged by the sweep. With skip_changed, endpoints that the random vectors tell apart
    already are not solved. Endpoints go to forked workers in runs of neighbouring names, so that
    each worker encodes the cones of one module or so.
    """
    keys = sorted(keys)
    if jobs <= 1:
        return exact_slice(left, right, left_points, right_points, keys, width, held, limit, skip_changed, samples)
    EXACT_JOB.update(left=left, right=right, left_points=left_points, right_points=right_points,
                     width=width, held=held, limit=limit, skip_changed=skip_changed, samples=samples)
    count = jobs * 4
    slices = [keys[len(keys) * index // count:len(keys) * (index + 1) // count] for index in range(count)]
    differ = {}
    undecided = []
    merged = 0
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        for part_differ, part_undecided, part_merged in pool.imap_unordered(exact_job, slices):
            differ.update(part_differ)
            undecided += part_undecided
            merged += part_merged
    EXACT_JOB.clear()
    # Workers finish in any order; the counterexamples go back in the order of the endpoints.
    return {key: differ[key] for key in sorted(differ)}, sorted(undecided), merged


class Rectifier:
    """Rectification points of the layout netlist, found and checked on the simulation signatures.

    A point is a layout net whose loads take a new function: the net ANDed or ORed with a signal
    that the change brings in (a table port's hold or loaded flop, say), or a net of the new
    netlist that agrees with it wherever the endpoints below it do not differ. A candidate is kept
    only if re-simulating its forward cone mends endpoints, breaks none and leaves the others no
    further from the new netlist.
    """

    def __init__(self, final, simulation, patch, points, wanted, wanted_supports, signals, new, new_sim, new_points):
        self.final = final
        self.simulation = simulation
        self.mask = simulation.mask
        self.values = simulation.values
        self.supports = simulation.supports
        self.patch = patch
        self.points = points
        self.wanted = wanted
        self.wanted_supports = wanted_supports
        self.signals = signals
        self.new = new
        self.new_sim = new_sim
        self.new_points = new_points
        self.order = []
        self.level = {}
        self.used = set()
        self.accepted = []
        self.wide_cover = 8
        self.wide_trials = 40
        self.point_nets = defaultdict(list)
        for key, pin in points.items():
            self.point_nets[endpoint_net(final, pin)].append(key)
        self.signal_nets = {net for net, _, _ in signals}
        self.role_support = 0
        for net, _, _ in signals:
            self.role_support |= self.supports.get(net, 0)
        # Loads left on a removed register's output read an undriven net, whatever the values say.
        self.blocked = 0
        for net in list(final.loads):
            if final.loads[net] and net not in final.driver and net not in CONSTANTS:
                self.blocked |= simulation.net(net)[1]
        self.wrong = {key for key, pin in points.items() if not self.right(key, *simulation.net(endpoint_net(final, pin)))}
        self.levelize()

    def logic_driver(self, net):
        source = self.final.driver.get(net)
        if source is None or source[0] == "port" or self.final.kind(source[0]) != "logic":
            return None
        return source[0]

    def inputs(self, design, inst):
        master, pins = design.instances[inst]
        return [pins[pin] for pin in design.cell(master).inputs if pin in pins]

    def outputs(self, design, inst):
        master, pins = design.instances[inst]
        return [pins[pin] for pin in design.cell(master).outputs if pin in pins and pins[pin] not in CONSTANTS]

    def levelize(self):
        final = self.final
        nets = [net for net in final.driver if self.logic_driver(net)]
        waiting = {net: sum(1 for item in self.inputs(final, self.logic_driver(net)) if self.logic_driver(item))
                   for net in nets}
        level = {net: 1 for net, count in waiting.items() if count == 0}
        ready = list(level)
        order = []
        while ready:
            net = ready.pop()
            order.append(net)
            for item in self.fanout(net):
                waiting[item] -= 1
                level[item] = max(level.get(item, 1), level[net] + 1)
                if waiting[item] == 0:
                    ready.append(item)
        if len(order) != len(nets):
            raise ValueError("combinational loop in the patched layout netlist")
        self.order = order
        self.level = level

    def forward(self, net):
        found = {net}
        pending = [net]
        while pending:
            for item in self.fanout(pending.pop()):
                if item not in found:
                    found.add(item)
                    pending.append(item)
        return found

    def fanout(self, net):
        found = []
        for inst, _ in self.final.loads.get(net, []):
            if inst != "port" and self.final.kind(inst) == "logic":
                found.extend(self.outputs(self.final, inst))
        return found

    def evaluate(self, net, changed):
        inst, pin = self.final.driver[net]
        master, pins = self.final.instances[inst]
        function, names = self.simulation.function(master, pin)
        known = {}
        support = 0
        for name in names:
            item = pins[name]
            if item in CONSTANTS:
                known[name] = self.mask if CONSTANTS[item] else 0
                continue
            known[name] = changed[item][0] if item in changed else self.values[item]
            support |= changed[item][1] if item in changed else self.supports[item]
        return function(known, self.mask) & self.mask, support

    def propagate(self, overrides, seeds=()):
        """New values of the nets below the overridden ones, as (value, support)."""
        changed = dict(overrides)
        heap = []
        for net in list(overrides) + list(seeds):
            for item in self.fanout(net):
                heapq.heappush(heap, (self.level[item], item))
        seen = set()
        while heap:
            _, net = heapq.heappop(heap)
            if net in seen:
                continue
            seen.add(net)
            value, support = self.evaluate(net, changed)
            if value != self.values[net] or support != self.supports[net]:
                changed[net] = (value, support)
                for item in self.fanout(net):
                    heapq.heappush(heap, (self.level[item], item))
        return changed

    def right(self, key, value, support):
        return value == self.wanted[key] and not support & self.blocked

    def judge(self, changed):
        mended = []
        broken = []
        distance = 0
        for net, (value, support) in changed.items():
            for key in self.point_nets.get(net, []):
                if key in self.wrong:
                    if self.right(key, value, support):
                        mended.append(key)
                    else:
                        distance += popcount(value ^ self.wanted[key]) - popcount(self.values[net] ^ self.wanted[key])
                elif not self.right(key, value, support):
                    broken.append(key)
        return mended, broken, distance

    def differences(self):
        return {key: self.values[endpoint_net(self.final, self.points[key])] ^ self.wanted[key] for key in self.wrong}

    def reach(self):
        """For every net, the wrong endpoints below it as a bit set over a fixed endpoint order."""
        keys = sorted(self.wrong)
        reach = defaultdict(int)
        self.reads = defaultdict(int)
        for position, key in enumerate(keys):
            net = endpoint_net(self.final, self.points[key])
            reach[net] |= 1 << position
            self.reads[net] |= self.wanted_supports[key]
        for net in reversed(self.order):
            below = reach.get(net)
            if below:
                for item in self.inputs(self.final, self.logic_driver(net)):
                    reach[item] |= below
                    self.reads[item] |= self.reads[net]
        return keys, reach

    def gating_candidates(self, keys, reach, differences, wide=False):
        # A signal counts for an endpoint only if the new netlist's cone of that endpoint reads it.
        compatible = [[index for index, (net, value, _) in enumerate(self.signals)
                       if differences[key] & ~value == 0 and self.supports[net] & self.wanted_supports[key]]
                      for key in keys]
        found = []
        for net, below in reach.items():
            if net in CONSTANTS or net in self.used or net in self.signal_nets or net not in self.values:
                continue
            if not self.final.loads.get(net) or any(inst == "port" for inst, _ in self.final.loads[net]):
                continue
            value = self.values[net]
            count = Counter()
            region = 0
            for position in bit_positions(below):
                region |= differences[keys[position]]
            for position in bit_positions(below):
                difference = differences[keys[position]]
                low = difference & ~value == 0
                high = difference & value == 0
                for index in compatible[position]:
                    if low:
                        count[(index, "and")] += 1
                    if high:
                        count[(index, "or")] += 1
            for (index, operation), cover in count.items():
                _, signal, inverted = self.signals[index]
                change = value & signal if operation == "and" else ~value & signal
                # AND with a signal's complement and OR with the signal itself take one gate when
                # the leaf net carries that polarity already.
                cost = 1 if (operation == "and") == inverted else 2
                # A change that reaches past the differences below the net is left out, because
                # ranking such candidates by cover filled the trials with failures. Wide gates
                # keep it, on a budget of their own, and re-simulation judges them.
                if not change & ~region or wide:
                    found.append((cover, cost, ("gate", net, index, operation)))
        return found

    def pin_candidates(self, keys, reach, differences, wide=False):
        """One input of a gate moved to a signal, a tie or a signal's complement. A wide move
        may also change the net where no endpoint below it differs; re-simulation judges it."""
        choices = [(index, value, self.supports[net]) for index, (net, value, _) in enumerate(self.signals)]
        # No input moves to a tie: an enable that is rarely high (a table half's clock gate)
        # matched the constant 0 on every random vector, and the tie cut its registers off.
        found = []
        for net, below in reach.items():
            inst = self.logic_driver(net)
            if inst is None or net in self.used:
                continue
            master, pins = self.final.instances[inst]
            cell = self.final.cell(master)
            if len(cell.outputs) != 1:
                continue
            function, names = self.simulation.function(master, next(iter(cell.outputs)))
            known = {}
            for name in names:
                item = pins[name]
                known[name] = (self.mask if CONSTANTS[item] else 0) if item in CONSTANTS else self.values[item]
            region = 0
            for position in bit_positions(below):
                region |= differences[keys[position]]
            value = self.values[net]
            for name in names:
                # Only an input that carries a signal whose role the change alters (a table
                # port's hold, which the lane start no longer reads) may move. Moving any other
                # input drops its term, and on lane 1 such a move at the advance gate matched
                # every random vector while dropping a term that sign-off's proof found.
                item = pins[name]
                if item in CONSTANTS or not self.supports[item] or self.supports[item] & ~self.role_support:
                    continue
                for choice, signal, support in choices:
                    if support and not support & self.reads[net]:
                        continue
                    if signal == known[name]:
                        continue
                    trial = dict(known)
                    trial[name] = signal
                    change = (function(trial, self.mask) & self.mask) ^ value
                    if not change or (change & ~region and not wide):
                        continue
                    cover = sum(1 for position in bit_positions(below) if differences[keys[position]] & ~change == 0)
                    if cover:
                        if isinstance(choice, int):
                            leaf, _, inverted = self.signals[choice]
                            cost = int(inverted and not self.complement(leaf))
                        else:
                            cost = 1
                        found.append((cover, cost, ("pin", net, (inst, name), choice)))
        return found

    def complement(self, net):
        """An existing net that carries the complement of a layout net, if any."""
        existing = self.patch.by_function.get((self.mask ^ self.values[net], self.supports[net]), [])
        return next((item for item in existing if item in self.final.driver), None)

    def substitution_candidates(self, keys, reach, differences):
        # Nets are paired by their values outside the union of all differences first, then each
        # pair must agree outside the differences of the endpoints below the layout net.
        union = 0
        for difference in differences.values():
            union |= difference
        outside = self.mask & ~union
        layout = defaultdict(list)
        for net in reach:
            if net in CONSTANTS or net in self.used or net not in self.values:
                continue
            if not self.final.loads.get(net) or any(inst == "port" for inst, _ in self.final.loads[net]):
                continue
            layout[self.values[net] & outside].append(net)
        starts = [endpoint_net(self.new, self.new_points[key]) for key in keys]
        found = []
        memo = {}
        below = {}
        for item in backward_cone(self.new, starts):
            if item is None or item in CONSTANTS or self.new_sim.leaf_key(item) is not None:
                continue
            value = self.new_sim.net(item)[0]
            for inverted, target in ((False, value), (True, self.mask ^ value)):
                for net in layout.get(target & outside, []):
                    change = self.values[net] ^ target
                    if not change:
                        continue
                    if net not in below:
                        below[net] = 0
                        for position in bit_positions(reach[net]):
                            below[net] |= differences[keys[position]]
                    if change & ~below[net]:
                        continue
                    cover = sum(1 for position in bit_positions(reach[net]) if differences[keys[position]] & ~change == 0)
                    if cover:
                        found.append((cover, self.cost(item, memo) + inverted, ("net", net, item, inverted)))
        return found

    def cost(self, net, memo):
        """Cells that the new netlist's net would need in the layout."""
        if net in memo:
            return memo[net]
        pending = [net]
        seen = set()
        count = 0
        while pending:
            item = pending.pop()
            if item in seen or item in CONSTANTS or self.new_sim.leaf_key(item) is not None:
                continue
            seen.add(item)
            value, support = self.new_sim.net(item)
            if self.patch.by_function.get((value, support)):
                continue
            count += 1
            pending.extend(self.inputs(self.new, self.new.driver[item][0]))
        memo[net] = count
        return count

    def pin_signal(self, choice):
        if isinstance(choice, int):
            leaf, value, inverted = self.signals[choice]
            return value, self.supports[leaf]
        return (self.mask if CONSTANTS[choice] else 0), 0

    def trial_value(self, candidate):
        kind, net, payload, operation = candidate
        if kind == "pin":
            inst, name = payload
            master, pins = self.final.instances[inst]
            function, names = self.simulation.function(master, self.final.driver[net][1])
            known = {}
            support = 0
            for item_name in names:
                item = pins[item_name]
                if item_name == name:
                    known[item_name], extra = self.pin_signal(operation)
                    support |= extra
                elif item in CONSTANTS:
                    known[item_name] = self.mask if CONSTANTS[item] else 0
                else:
                    known[item_name] = self.values[item]
                    support |= self.supports[item]
            return function(known, self.mask) & self.mask, support
        if kind == "gate":
            _, value, _ = self.signals[payload]
            support = self.supports[net] | self.supports[self.signals[payload][0]]
            return (self.values[net] & ~value, support) if operation == "and" else (self.values[net] | value, support)
        value, support = self.new_sim.net(payload)
        return (self.mask ^ value if operation else value), support

    def apply(self, candidate):
        kind, net, payload, operation = candidate
        if kind == "pin":
            if isinstance(operation, int):
                leaf, _, inverted = self.signals[operation]
                signal = (self.complement(leaf) or self.patch.inverter(leaf)) if inverted else leaf
            else:
                signal = self.patch.tie(CONSTANTS[operation])
            self.patch.rewire(*payload, signal)
            return signal, []
        if kind == "gate":
            leaf, _, inverted = self.signals[payload]
            if operation == "and":
                target = self.patch.combine(net, leaf, "and" if inverted else "and_not")
            else:
                target = self.patch.combine(net, leaf, "or_not" if inverted else "or")
        else:
            # Nets below the point would close a loop, so the new net's cone is built without them.
            self.patch.excluded = self.forward(net) - {net}
            target = self.patch.resolve(payload)
            if operation:
                target = self.patch.inverter(target)
            self.patch.excluded = set()
        loads = [item for item in self.final.loads.get(net, []) if item[0] != "port"]
        return target, loads

    def run(self, seconds, trials):
        started = time.monotonic()
        while self.wrong and time.monotonic() - started < seconds:
            differences = self.differences()
            keys, reach = self.reach()
            candidates = self.gating_candidates(keys, reach, differences)
            candidates += self.pin_candidates(keys, reach, differences)
            candidates += self.substitution_candidates(keys, reach, differences)
            candidates.sort(key=lambda item: (-item[0], item[1], item[2][1]))
            # Wide pin moves of one cell at most come first, on a budget of their own: the lane
            # start reads the loaded flag where the base read hold, and one such move mends
            # dozens of endpoints that would otherwise take a small cone each.
            wide = [item for item in self.pin_candidates(keys, reach, differences, wide=True)
                    if item[1] <= 1 and item[0] >= self.wide_cover]
            # Wide gates of two cells at most: the lane's stop term (no segment, an error or no
            # credit) also feeds each words_left bit, whose next state then needs the table
            # port's hold there, while the nets below it that already read hold see no change.
            wide += [item for item in self.gating_candidates(keys, reach, differences, wide=True)
                     if item[1] <= 2 and item[0] >= self.wide_cover]
            wide.sort(key=lambda item: (-item[0], item[1], item[2][1]))
            chosen = None
            for cover, cost, candidate in wide[:self.wide_trials]:
                changed = self.propagate({candidate[1]: self.trial_value(candidate)})
                mended, broken, distance = self.judge(changed)
                if len(mended) >= self.wide_cover and not broken:
                    chosen = (cover, cost, candidate, mended)
                    break
            for cover, cost, candidate in ([] if chosen else candidates[:trials]):
                changed = self.propagate({candidate[1]: self.trial_value(candidate)})
                mended, broken, distance = self.judge(changed)
                if mended and not broken and distance <= 0:
                    chosen = (cover, cost, candidate, mended)
                    break
            if chosen is None:
                break
            cover, cost, candidate, mended = chosen
            created = len(self.patch.cells)
            target, loads = self.apply(candidate)
            for inst, pin in loads:
                if inst not in self.patch.cells[created:]:
                    self.patch.rewire(inst, pin, target)
            self.used.add(candidate[1])
            self.used.add(target)
            self.settle_new_cells(created)
            self.levelize()
            if candidate[0] == "pin":
                changed = self.propagate({candidate[1]: self.evaluate(candidate[1], {})})
            else:
                changed = self.propagate({}, seeds=[target])
            for net, (value, support) in changed.items():
                self.values[net] = value
                self.supports[net] = support
            self.reindex()
            before = set(self.wrong)
            self.wrong = {key for key in self.wrong if not self.right(key, *self.simulation.net(endpoint_net(self.final, self.points[key])))}
            self.accepted.append((candidate, len(self.patch.cells) - created, sorted(before - self.wrong)))
            before = len(before)
            print(f"point {self.describe(candidate)}: {before - len(self.wrong)} endpoints mended, "
                  f"{len(self.patch.cells) - created} cells, {len(self.wrong)} left, "
                  f"{time.monotonic() - started:.0f} s", flush=True)
        return self.wrong

    def settle_new_cells(self, created):
        for name in self.patch.cells[created:]:
            for net in self.outputs(self.final, name):
                value, support = self.evaluate(net, {})
                self.values[net] = value
                self.supports[net] = support

    def reindex(self):
        self.patch.by_function = defaultdict(list)
        for net in self.final.driver:
            value = self.values.get(net)
            if value is not None and 0 < value < self.mask:
                self.patch.by_function[(value, self.supports[net])].append(net)

    def describe(self, candidate):
        kind, net, payload, operation = candidate
        if kind == "pin":
            if isinstance(operation, int):
                leaf, _, inverted = self.signals[operation]
                signal = f"~{leaf}" if inverted else leaf
            else:
                signal = operation
            return f"{payload[0]}/{payload[1]} (driving {net}) moves to {signal}"
        if kind == "gate":
            leaf, _, inverted = self.signals[payload]
            signal = f"~{leaf}" if inverted else leaf
            return f"{net} {'and not' if operation == 'and' else 'or'} {signal}"
        return f"{net} takes {'~' if operation else ''}{payload} of the new netlist"


class Patch:
    """Edits of the final netlist, kept in its model so that every step can be simulated."""

    def __init__(self, new, final, new_sim, final_sim, slack=None, critical=0.0):
        self.new = new
        self.final = final
        self.new_sim = new_sim
        self.final_sim = final_sim
        self.slack = slack or {}
        self.critical = critical
        self.resolved = {}
        self.cells = []
        self.nets = []
        self.rewires = []
        self.excluded = set()
        self.ties = 0
        self.isolations = []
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

    def is_critical(self, net):
        return self.slack.get(net, float("inf")) < self.critical

    def choose(self, candidates):
        """Prefer a net off the critical paths, then the net that synthesis wrote, then the one
        with fewest loads. Where every copy is critical, the new loads get a buffer of their own."""
        def rank(net):
            inst, _ = self.final.driver[net]
            layout_buffer = inst != "port" and not inst.startswith("_") and "$" not in inst
            return (self.is_critical(net), -min(self.slack.get(net, float("inf")), self.critical),
                    layout_buffer, len(self.final.loads.get(net, [])), net)
        best = min(candidates, key=rank)
        return self.isolated(best) if self.is_critical(best) else best

    def copies(self, net):
        """Layout nets that carry the same signal as a net."""
        value, support = self.final_sim.net(net)
        found = [item for item in self.by_function.get((value, support), [])
                 if item in self.final.driver and item not in self.excluded]
        return found if net in found else found + [net]

    def isolated(self, net):
        """A buffer on a critical net for the patch's loads, so that they leave its paths alone."""
        if ("isolated", net) in self.resolved and self.resolved[("isolated", net)] not in self.excluded:
            return self.resolved[("isolated", net)]
        name = self.new_name(f"isolate_{net}")
        out = self.new_net(name)
        self.final.add_instance(name, "BUFx2_ASAP7_75t_R", {"A": net, "Y": out})
        self.cells.append(name)
        self.isolations.append((net, self.slack.get(net)))
        self.resolved[("isolated", net)] = out
        return out

    def resolve(self, net):
        """The layout net that carries a net of the new netlist, built from its gates where none does."""
        if net in self.resolved and self.resolved[net] not in self.excluded:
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
                    if self.is_critical(result) and kind == "register":
                        result = self.choose(self.copies(result))
                else:
                    result = self.new_net(f"{inst}_{pin}")
            else:
                raise ValueError(f"net {net} of the new netlist comes from {key}")
            self.resolved[net] = result
            return result
        value, support = self.new_sim.net(net)
        candidates = self.by_function.get((value, support)) if 0 < value < self.new_sim.mask else None
        candidates = [item for item in candidates or [] if item in self.final.driver and item not in self.excluded]
        if candidates:
            result = self.choose(candidates)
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
        if ("inverse", net) in self.resolved and self.resolved[("inverse", net)] not in self.excluded:
            return self.resolved[("inverse", net)]
        value = self.final_sim.values.get(net)
        if value is not None:
            existing = [item for item in self.by_function.get((self.final_sim.mask ^ value, self.final_sim.supports[net]), [])
                        if item in self.final.driver and item not in self.excluded]
            if existing:
                self.resolved[("inverse", net)] = self.choose(existing)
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
    parser.add_argument("--leaves", type=int, default=12, help="entering leaves tried, those that most endpoints gain first")
    parser.add_argument("--trials", type=int, default=400, help="candidates re-simulated in each round of the search")
    parser.add_argument("--held", nargs="+", default=["scan_en", "test_mode"],
                        help="input ports held at 0 in the comparison, as sign-off holds them")
    parser.add_argument("--exact-rounds", type=int, default=6,
                        help="searches started again with the exact comparison's counterexamples")
    parser.add_argument("--jobs", type=int, default=1, help="processes for the exact comparison")
    parser.add_argument("--exact-samples", type=int, default=15,
                        help="further counterexamples drawn for an endpoint that differs after the patch")
    parser.add_argument("--exact-limit", type=int, default=1000000, help="solver propagations an endpoint")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", help="the patched layout netlist, written for the equivalence check")
    parser.add_argument("--net-slack", help="worst setup slack of each layout net in ps, from the base's final timing")
    parser.add_argument("--spares", default="spare_", help="name prefix of the layout's spare cells, left untouched")
    parser.add_argument("--critical-slack", type=float, default=0.0,
                        help="nets under this slack in ps get no new load of the patch but a buffer's")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    held = {f"port:{name}": 0 for name in args.held}
    vectors = []
    started = time.monotonic()
    for attempt_index in range(args.exact_rounds + 1):
        eco_netlist.EXTRA_VECTORS[:] = vectors
        status, result = attempt(args, cells, held, len(vectors), attempt_index == 0)
        if status == "done":
            print(f"exact rounds {attempt_index}, counterexample vectors {len(vectors)}, "
                  f"{time.monotonic() - started:.0f} s in all", flush=True)
            return result
        known = {tuple(sorted(vector.items())) for vector in vectors}
        fresh = [vector for vector in result if tuple(sorted(vector.items())) not in known]
        print(f"round {attempt_index}: {len(result)} endpoints differ in the exact comparison, "
              f"{len(fresh)} new counterexample vectors", flush=True)
        if not fresh:
            print("FAIL: the exact comparison gives no new counterexample, so the search cannot go on")
            return 1
        vectors += fresh
    print(f"FAIL: endpoints still differ after {args.exact_rounds} rounds of counterexamples")
    return 1


def attempt(args, cells, held, extra, first):
    """One search on the random vectors and the counterexamples so far. On the first call only the
    unpatched layout is compared exactly, for differences that the random vectors miss."""
    width = args.width + extra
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
    # Spare flops of the layout have no twin in either netlist and stay as they are.
    old_registers = sorted(name for name in final.instances if final.kind(name) == "register" and name not in new.instances
                           and not name.startswith(args.spares))
    for name in new_registers:
        if not re.match(r"DFFHQNx\d_ASAP7_75t_(L|R|SL)$", new.instances[name][0]):
            faults.append(f"new register {name} is a {new.instances[name][0]}, which has no scan twin")
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        return "done", 1

    # Endpoints whose function changed
    leaf_index = {}
    new_sim = Simulation(new, width, leaf_index)
    final_sim = Simulation(final, width, leaf_index)
    base_shape = structure_hashes(base)
    new_shape = structure_hashes(new)
    new_points = endpoints(new, args.scan_pins, args.scan_outputs, gate_names)
    final_points = endpoints(final, args.scan_pins, args.scan_outputs, {})
    base_points = endpoints(base, args.scan_pins, args.scan_outputs, {})
    added = sorted(set(new_points) - set(final_points))
    removed = sorted(key for key in set(final_points) - set(new_points)
                     if not (key.startswith("register:") and key.split(":")[1].startswith(args.spares)))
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
            return "done", 1

    # Differences that the random vectors miss: each gives a counterexample vector, and the search
    # starts again with them.
    if first:
        differ, undecided, merged = exact_differences(final, new, final_points, new_points, common, width,
                                                      held, args.exact_limit, args.jobs, skip_changed=True)
        print(f"exact comparison of the unpatched layout: {len(differ)} endpoints differ where the random "
              f"vectors agree, {len(undecided)} undecided ({merged} nets merged)", flush=True)
        for key in undecided[:20]:
            print(f"  undecided {key}")
        if differ:
            return "retry", [vector for vectors in differ.values() for vector in vectors]

    # New registers, as scan flops, so that their outputs can be reused at once
    slack = {}
    if args.net_slack:
        with open(args.net_slack) as table:
            header = table.readline().split()
            if header != ["net", "slack_ps"]:
                print(f"FAIL: {args.net_slack} does not start with the columns net and slack_ps")
                return "done", 1
            for line in table:
                net, value = line.split()
                slack[net] = float(value)
        missing = [net for net in final.driver if net not in slack and net not in CONSTANTS and final.loads.get(net)]
        print(f"net slack: {len(slack)} nets read, {len(missing)} driven layout nets without a figure", flush=True)
    patch = Patch(new, final, new_sim, final_sim, slack, args.critical_slack)
    for name in new_registers:
        master, pins = new.instances[name]
        patch.resolved[pins["QN"]] = patch.new_net(f"{name}_QN")
        final.add_instance(name, re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master), {"QN": patch.resolved[pins["QN"]]})
    # Removed registers go first, so that every load left on their outputs reads an undriven net
    # and its endpoint shows as wrong.
    # The layout step closes the scan chain over each removed flop, as done here.
    touched = []
    for name in old_registers:
        master, pins = final.instances[name]
        touched.extend(net for pin, net in pins.items() if final.pin_direction(master, pin) == "input")
        for output in (net for pin, net in pins.items() if final.pin_direction(master, pin) == "output"):
            for inst, pin in list(final.loads.get(output, [])):
                if inst != "port" and (pin in args.scan_pins or scan_buffer(final, inst, args.scan_outputs)):
                    final.connect(inst, pin, pins["SI"])
        final.remove_instance(name)
    final_sim.values.clear()
    final_sim.supports.clear()

    # Rectification points
    for net in list(final.driver):
        final_sim.net(net)
    points = {key: final_points[key] for key in common}
    # Signals that the changed endpoints read now and did not before, in both polarities:
    # new registers, or old ones that the change brings in (each table port's hold).
    keys = {index: key for key, index in leaf_index.items()}
    entering = Counter()
    for key in changed:
        for index in bit_positions(wanted[key][1] & ~final_sim.supports[endpoint_net(final, final_points[key])]):
            entering[index] += 1
    signals = []
    for index, _ in entering.most_common():
        kind, _, rest = keys[index].partition(":")
        inst, _, pin = rest.rpartition(":")
        if kind == "register" and inst in final.instances:
            net = final.instances[inst][1][pin]
        elif kind == "port":
            net = rest
        else:
            continue
        signals.append((net, final_sim.values[net], False))
        signals.append((net, final_sim.mask ^ final_sim.values[net], True))
        if len(signals) == 2 * args.leaves:
            break
    print(f"signals entering the changed cones: {len(signals) // 2}", flush=True)
    started = time.monotonic()
    rectifier = Rectifier(final, final_sim, patch, points, {key: value for key, (value, _) in wanted.items()},
                          {key: support for key, (_, support) in wanted.items()}, signals, new, new_sim, new_points)
    print(f"endpoints wrong before the search: {len(rectifier.wrong)}", flush=True)
    rectifier.reindex()
    wrong = rectifier.run(args.search_seconds, args.trials)
    search_seconds = time.monotonic() - started
    accepted = rectifier.accepted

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
            return "done", 1
        patch.rewire(inst, pin, target)
    for name in new_registers:
        final.connect(name, "D", patch.resolve(new.instances[name][1]["D"]))

    # Removed registers, then the gates that no longer drive anything
    touched += [old for _, _, old, _ in patch.rewires]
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

    floating = sorted(net for net, loads in final.loads.items() if loads and net not in final.driver
                      and net not in CONSTANTS and not any(inst == "port" for inst, _ in loads))
    for net in floating[:20]:
        print(f"FAIL: net {net} has loads and no driver after the patch")
    if floating:
        return "done", 1

    # The patched layout netlist must now compute what the new netlist does, endpoint by endpoint.
    check = Simulation(final, width, leaf_index)
    final_points = endpoints(final, args.scan_pins, args.scan_outputs, {})
    misses = [key for key in new_points if key not in final_points
              or check.net(endpoint_net(final, final_points[key]))[0] != new_sim.net(endpoint_net(new, new_points[key]))[0]]
    for key in misses[:20]:
        print(f"FAIL: endpoint {key} differs from the new netlist after the patch")
    if misses:
        return "done", 1

    # The same, exactly: every endpoint of the patched layout against the new netlist.
    exact_started = time.monotonic()
    differ, undecided, merged = exact_differences(final, new, final_points, new_points,
                                                  sorted(new_points), width, held, args.exact_limit, args.jobs,
                                                  samples=args.exact_samples)
    print(f"exact comparison of the patched layout: {len(differ)} endpoints differ, {len(undecided)} undecided, "
          f"{time.monotonic() - exact_started:.0f} s", flush=True)
    for key in sorted(differ)[:20]:
        print(f"  differs {key}")
    for key in undecided[:20]:
        print(f"  undecided {key}")
    if differ:
        return "retry", [vector for vectors in differ.values() for vector in vectors]
    if undecided:
        print("FAIL: endpoints of the patched layout are undecided in the exact comparison")
        return "done", 1

    # The layout step joins new flops to a clock leaf and a scan chain. The netlist for the
    # equivalence check takes the clock and scan input of a flop of the same module instead.
    if args.netlist:
        for name in new_registers:
            module = name.rsplit(".", 1)[0] + "."
            neighbour = next(item for item in sorted(final.instances) if item.startswith(module)
                             and item not in new_registers and final.kind(item) == "register"
                             and final_sources.get(item) == f"port:{args.clocks[0]}")
            pins = final.instances[neighbour][1]
            final.connect(name, "CLK", pins["CLK"])
            final.connect(name, "SE", pins["SE"])
            final.connect(name, "SI", pins["QN"])
        write_verilog(final, args.top, args.netlist)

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
        f"rectification_points {len(accepted)}",
        f"search_seconds {search_seconds:.0f}",
        f"rebuilt_endpoints {len(wrong)}",
        f"cells_created {len(created) + len(new_registers)}",
        f"pins_rewired {len(patch.rewires)}",
        f"cells_swept {len(dead)}",
        f"isolation_buffers {len(patch.isolations)} (nets under {args.critical_slack:g} ps)",
        "",
    ]
    report += [f"point {rectifier.describe(candidate)}, {cells} cells, {len(mended)} endpoints, first {mended[0]}"
               for candidate, cells, mended in accepted]
    report += [f"isolated {net} slack {value} ps" for net, value in patch.isolations]
    report += [f"rebuilt {key}" for key in sorted(wrong)]
    report += [f"new_register {name}" for name in new_registers]
    report += [f"removed_register {name}" for name in old_registers]
    report += [f"created {name} {final.instances[name][0]}" for name in created]
    report += [f"swept {inst} {master}" for inst, master, _ in dead]
    report += [f"changed {key}" for key in changed]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:12]))
    return "done", 0


if __name__ == "__main__":
    sys.exit(main())
