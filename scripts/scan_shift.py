#!/usr/bin/env python3
"""Scan shift simulation of a gate netlist through every chain.

The simulator's command line comes after '--' and reads the file list and chain table that this
script writes."""

import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_netlist import NetlistError, lef_masters, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dxp|CKBUF)")
INVERTER = re.compile(r"^(INVx|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
FLAVOURS = ("L", "SL")
SIMULATION_TIMEOUT_S = 1800


def fail(message: str) -> int:
    print(f"scan_shift: FAIL {message}")
    return 1


class Connectivity:
    """Drivers and loads of every net bit, with ports as the instance 'PORT'."""

    def __init__(self, netlist, masters) -> None:
        self.netlist = netlist
        self.loads = defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        unknown = set()
        for name, port in netlist.ports.items():
            direction = port[0]
            for bit in netlist.port_bits(name):
                if direction == "input":
                    self.driver[bit] = ("PORT", bit)
                else:
                    self.loads[bit].append(("PORT", bit))
        for instance in netlist.instances.values():
            master = masters.get(instance.master)
            if master is None:
                unknown.add(instance.master)
                continue
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                # A bus pin is connected most significant bit first, as [N-1:0].
                names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - k}]" for k in range(len(bits))]
                for name, bit in zip(names, bits):
                    if name not in master["pins"]:
                        unknown.add(f"{instance.master}.{name}")
                        continue
                    self.pin_net[(instance.name, name)] = bit
                    if master["pins"][name] == "OUTPUT":
                        self.driver[bit] = (instance.name, name)
                    else:
                        self.loads[bit].append((instance.name, name))
        self.alias_of = {}
        for left, right in netlist.aliases:
            self.loads[right].append(("ASSIGN", left))
        self.unknown = unknown

    def master(self, name: str) -> str:
        return self.netlist.instances[name].master

    def reached(self, net: str):
        """Loads behind a net, through buffers, inverters and assigns, with the inversions on the way."""
        found, pending, seen = [], [(net, 0)], set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "ASSIGN":
                    pending.append((pin, inversions))
                    continue
                if instance != "PORT" and pin == "A":
                    master = self.master(instance)
                    if BUFFER.match(master) or INVERTER.match(master):
                        output = self.pin_net.get((instance, "Y"))
                        if output is not None:
                            pending.append((output, inversions + (1 if INVERTER.match(master) else 0)))
                        continue
                found.append((instance, pin, inversions))
        return found

    def source(self, net: str):
        """The port or cell output behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                for left, right in self.netlist.aliases:
                    if left == net:
                        net = right
                        break
                else:
                    return None
                continue
            instance, pin = driver
            if instance == "PORT":
                return pin
            master = self.master(instance)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net.get((instance, "A"))
            elif CLOCK_GATE.match(master):
                net = self.pin_net.get((instance, "CLK"))
            else:
                return f"{instance}/{pin}"
            if net is None:
                return None
        return None


def trace_chain(connectivity, index: int):
    """Flops from scan_in[index] to scan_out[index], their inversions and what went wrong."""
    flops, inversions, problems, seen = [], 0, [], set()
    net = f"scan_in[{index}]"
    while True:
        loads = connectivity.reached(net)
        scan_inputs = [(i, n) for i, p, n in loads if p == "SI" and i != "PORT" and SCAN_FLOP.match(connectivity.master(i))]
        outputs = [(p, n) for i, p, n in loads if i == "PORT" and p.startswith("scan_out[")]
        ends = scan_inputs + outputs
        if len(ends) != 1:
            where = f"after {flops[-1]}" if flops else "at the scan input"
            what = "reaches no scan input or scan output" if not ends else f"reaches {len(ends)} scan inputs or outputs"
            problems.append(f"chain {index} {where}: net {net} {what}")
            return flops, inversions, problems
        if outputs:
            port, wire_inversions = outputs[0]
            if port != f"scan_out[{index}]":
                problems.append(f"chain {index} comes out on {port}")
            return flops, inversions + wire_inversions, problems
        flop, wire_inversions = scan_inputs[0]
        if flop in seen:
            problems.append(f"chain {index} loops back to {flop}")
            return flops, inversions, problems
        seen.add(flop)
        flops.append(flop)
        inversions += wire_inversions + 1
        net = connectivity.pin_net.get((flop, "QN"))
        if net is None:
            problems.append(f"chain {index}: {flop} drives no net from QN")
            return flops, inversions, problems


def read_scan_report(path: Path) -> dict:
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        unescape = lambda name: name.replace("\\", "")  # noqa: E731
        chains[int(words[0])] = {"clock": words[1], "length": int(words[2]),
                                 "first": unescape(words[3]), "last": unescape(words[4])}
    return chains


def prepare_models(work: Path, cell_dir: Path, masters: dict, used: set) -> list:
    """Run-time copies of the kit's cell models for every Vt flavour, and empty modules for physical cells."""
    cells = work / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    files = []
    sources = sorted(cell_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if not sources:
        raise FileNotFoundError(f"no cell models in {cell_dir}")
    for source in sources:
        text = source.read_text()

        # A flop output gets 10 ps, so that a zero-delay clock tree cannot race the data behind it.
        if "_SEQ_" in source.name:
            text = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
        copy = cells / source.name
        copy.write_text(text)
        files.append(copy)
        without_primitives = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
        for flavour in FLAVOURS:
            renamed = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", without_primitives)
            copy = cells / source.name.replace("_RVT_", f"_{flavour}VT_")
            copy.write_text(renamed)
            files.append(copy)

    physical = [name for name in sorted(used) if name in masters and not masters[name]["pins"]]
    empty = cells / "physical_cells.v"
    empty.write_text("".join(f"module {name};\nendmodule\n" for name in physical))
    files.append(empty)
    return files


def defined_modules(files) -> set:
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    return names


def make_bad(netlist_path: Path, top: str, masters: dict, kind: str, out: Path, chain_count: int) -> int:
    """A copy of the netlist with one scan connection cut (SI left open) or swapped between two chains."""
    connectivity = Connectivity(read_netlist(netlist_path, top), masters)
    chains = [trace_chain(connectivity, index)[0] for index in range(chain_count)]
    first, second = chains[2], chains[5]
    if len(first) < 12 or len(second) < 24:
        print(f"scan_shift: FAIL chains 2 and 5 are too short to build a bad copy ({len(first)}, {len(second)})")
        return 1
    text = netlist_path.read_text()

    def si_span(flop: str):
        head = re.search(rf"\\{re.escape(flop)}\s*\(|\b{re.escape(flop)}\s*\(", text)
        if head is None:
            raise ValueError(f"instance {flop} not found in the text")
        end = text.index(";", head.end())
        pin = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, head.end(), end)
        if pin is None:
            raise ValueError(f"no SI pin on {flop}")
        return pin.span(1)

    if kind == "cut":
        start, end = si_span(first[10])
        text = text[:start] + text[end:]
        description = f"SI of {first[10]} (chain 2, flop 11) left open"
    else:
        span_a, span_b = si_span(first[10]), si_span(second[20])
        net_a, net_b = text[span_a[0]:span_a[1]], text[span_b[0]:span_b[1]]
        for (start, end), net in sorted([(span_a, net_b), (span_b, net_a)], reverse=True):
            text = text[:start] + net + text[end:]
        description = f"SI of {first[10]} (chain 2, flop 11) and {second[20]} (chain 5, flop 21) swapped"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"scan_shift: wrote {out}: {description}")
    return 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--top", default="dcmp")
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--cell-models", type=Path, required=True, help="the platform's cell model folder")
    parser.add_argument("--models", nargs="*", default=[], help="macro and other models")
    parser.add_argument("--bench", type=Path, default=Path("tests/scan/scan_shift_tb.sv"))
    parser.add_argument("--chains", type=Path, help="the flow's scan report (chain, clock, length, first, last)")
    parser.add_argument("--chain-count", type=int, required=True, help="scan chains in all")
    parser.add_argument("--core-chains", type=int, required=True, help="chains on clk, numbered first")
    parser.add_argument("--work", type=Path, default=Path("build/checks/scan"))
    parser.add_argument("--make-bad", choices=("cut", "swap"))
    parser.add_argument("--out", type=Path)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    chain_count, core_chains = args.chain_count, args.core_chains
    if not 0 < core_chains < chain_count:
        return fail(f"{core_chains} clk chains out of {chain_count} leaves no apb_pclk chain")

    for path in [args.netlist, args.bench, *map(Path, args.models), *map(Path, args.lefs.split())]:
        if not path.is_file():
            return fail(f"missing file {path}")
    masters = lef_masters(args.lefs.split())

    if args.make_bad:
        try:
            return make_bad(args.netlist, args.top, masters, args.make_bad, args.out, chain_count)
        except (NetlistError, ValueError) as error:
            return fail(f"cannot build the bad copy: {error}")

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        return fail("no simulator command after '--'")

    try:
        netlist = read_netlist(args.netlist, args.top)
    except NetlistError as error:
        return fail(f"{args.netlist}: {error}")
    connectivity = Connectivity(netlist, masters)
    if connectivity.unknown:
        return fail(f"cells or pins without a LEF view: {sorted(connectivity.unknown)[:5]}")
    for port in ("scan_in", "scan_out", "scan_en", "test_mode", "clk", "apb_pclk"):
        if port not in netlist.ports:
            return fail(f"the netlist has no port {port}")

    problems = []
    scan_flops = [i.name for i in netlist.instances.values() if SCAN_FLOP.match(i.master)]
    print(f"netlist {args.netlist}: {len(netlist.instances)} instances, {len(scan_flops)} scan flops")

    # Chains by tracing the netlist
    traced = {}
    for index in range(chain_count):
        flops, inversions, found = trace_chain(connectivity, index)
        problems.extend(found)
        clocks = {connectivity.source(connectivity.pin_net.get((flop, "CLK"), "")) for flop in flops}
        enables = {connectivity.source(connectivity.pin_net.get((flop, "SE"), "")) for flop in flops}
        wanted = "clk" if index < core_chains else "apb_pclk"
        if flops and clocks != {wanted}:
            problems.append(f"chain {index} is clocked from {sorted(map(str, clocks))}, not only from {wanted}")
        if flops and enables != {"scan_en"}:
            problems.append(f"chain {index} has scan enables from {sorted(map(str, enables))}")
        traced[index] = {"flops": flops, "inversions": inversions, "complete": not found}
    stitched = sum(len(chain["flops"]) for chain in traced.values())
    if stitched != len(scan_flops):
        problems.append(f"{len(scan_flops) - stitched} scan flops are on no traced chain")

    # Expected lengths: the flow's scan report, where there is one
    expected = {}
    if args.chains:
        if not args.chains.is_file():
            return fail(f"missing scan report {args.chains}")
        try:
            report = read_scan_report(args.chains)
        except ValueError as error:
            return fail(str(error))
        if sorted(report) != list(range(chain_count)):
            return fail(f"{args.chains} lists chains {sorted(report)}, not 0 to {chain_count - 1}")
        for index, chain in report.items():
            flops = traced[index]["flops"]
            if traced[index]["complete"]:
                if len(flops) != chain["length"]:
                    problems.append(f"chain {index}: {len(flops)} flops traced, {chain['length']} in the scan report")
                elif (flops[0], flops[-1]) != (chain["first"], chain["last"]):
                    problems.append(f"chain {index}: runs from {flops[0]} to {flops[-1]}, the report says {chain['first']} to {chain['last']}")
            inversions = traced[index]["inversions"] - len(flops) if traced[index]["complete"] else 0
            expected[index] = (chain["length"], (chain["length"] + inversions) % 2)
        print(f"expected lengths from {args.chains}")
    else:
        for index, chain in traced.items():
            expected[index] = (len(chain["flops"]), chain["inversions"] % 2)
        print("expected lengths from the traced netlist (no scan report given)")
    for message in problems:
        print(f"  {message}")

    # Simulation
    work = args.work
    work.mkdir(parents=True, exist_ok=True)
    try:
        cell_files = prepare_models(work, args.cell_models, masters, {i.master for i in netlist.instances.values()})
    except FileNotFoundError as error:
        return fail(str(error))
    model_files = cell_files + [Path(m) for m in args.models]
    missing = {i.master for i in netlist.instances.values()} - defined_modules(model_files)
    if missing:
        return fail(f"no simulation model for {sorted(missing)[:8]}")
    chain_table = work / "chains.hex"
    with chain_table.open("w") as table:
        for index in range(chain_count):
            length, parity = expected[index]
            table.write(f"{length:08x}\n{parity:08x}\n")
    (work / "scan_shift_design.svh").write_text(f"`define SCAN_TOP {args.top}\n`define SCAN_CHAINS {chain_count}\n")

    # The Vt copies keep the RVT file's guard macros of the shared primitives, so the RVT
    # file must come first in the list, or the primitives are never defined.
    file_list = work / "files.f"
    lines = [f"+incdir+{work}", str(args.bench), str(args.netlist), *map(str, model_files)]
    file_list.write_text("\n".join(lines) + "\n")
    log_path = work / "sim.log"
    started = time.monotonic()
    try:
        with log_path.open("w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return fail(f"simulation ran past {SIMULATION_TIMEOUT_S} s")
    except FileNotFoundError as error:
        return fail(f"cannot start the simulator: {error}")
    elapsed = time.monotonic() - started
    output = log_path.read_text()

    results = {}
    for match in re.finditer(r"^SCAN chain (\d+) length (\d+) parity (\d) compared (\d+) mismatches (\d+)(.*)$", output, re.M):
        index, length, parity, compared, mismatches = (int(v) for v in match.groups()[:5])
        results[index] = (length, parity, compared, mismatches, match.group(6).strip())
    done = re.search(r"^SCAN DONE cycles (\d+)$", output, re.M)
    if result.returncode != 0 or not done or sorted(results) != list(range(chain_count)):
        print(output[-3000:])
        return fail(f"the simulation did not finish cleanly (exit {result.returncode}), see {log_path}")
    print(f"simulation took {elapsed:.1f} s, log {log_path}")

    print(f"{'chain':>5} {'clock':>9} {'flops':>6} {'parity':>6} {'compared':>8} {'mismatches':>10}")
    compared_total = 0
    mismatch_total = 0
    for index in range(chain_count):
        length, parity, compared, mismatches, first = results[index]
        clock = "clk" if index < core_chains else "apb_pclk"
        print(f"{index:>5} {clock:>9} {length:>6} {'odd' if parity else 'even':>6} {compared:>8} {mismatches:>10} {first}")
        compared_total += compared
        mismatch_total += mismatches
        if compared < 200:
            problems.append(f"chain {index}: only {compared} bits compared")
    shortest = min(results[i][0] for i in range(core_chains))
    longest = max(results[i][0] for i in range(core_chains))

    figure = f"{chain_count} chains, {stitched} of {len(scan_flops)} scan flops traced, clk chains {shortest} to {longest} flops, " \
             f"{compared_total} bits compared, {mismatch_total} mismatches, {done.group(1)} shift cycles"
    if mismatch_total or problems:
        return fail(f"{figure}, {len(problems)} connection faults ({args.netlist})")
    print(f"scan_shift: PASS {figure} ({args.netlist})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
