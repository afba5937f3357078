#!/usr/bin/env python3
"""Worst setup slack by path group in sign-off's view, and one table of the flow's stages beside it."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

FLOW_FIELDS = ["group", "slack_ps", "endpoint", "startpoint", "corner"]
SIGNOFF_FIELDS = FLOW_FIELDS + ["basis", "bound_ps"]
INTERFACES = {"ingress": ("s_axis_",), "egress": ("m_axis_",), "apb": ("apb_", "irq")}
# apb_presetn has its own bound to the reset synchronizer rather than the APB budget.
STATIC_PORTS = {"apb_presetn"}
CHECKS = {"setup", "recovery", "non-sequential setup"}
CONSTANT_CELLS = re.compile(r"TIE(HI|LO)")


class Unreadable(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


class Facts:
    """Sign-off's timing facts of one corner: each endpoint's worst line of one side (max or
    min), and the ports, macros, clocks and cell arcs."""

    def __init__(self, path, side):
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        self.ends = {}
        self.ports = {}
        self.macros = set()
        self.clock_ports = set()
        self.through = defaultdict(lambda: defaultdict(set))
        self.checked = defaultdict(set)
        self.launch = defaultdict(set)
        reported = None
        with open(path) as facts:
            for number, line in enumerate(facts, 1):
                fields = line.rstrip("\n").split("\t")
                kind = fields[0]
                if kind == "slack":
                    if len(fields) != 7:
                        raise Unreadable(f"{path}:{number}: {len(fields)} fields in a slack line")
                    if fields[1] != side:
                        continue
                    try:
                        slack = float(fields[4]) * 1000.0
                    except ValueError:
                        raise Unreadable(f"{path}:{number}: slack '{fields[4]}' is not a number")
                    end, start = fields[5], fields[6]
                    if not end or not start:
                        raise Unreadable(f"{path}:{number}: empty endpoint or startpoint")
                    if end not in self.ends or slack < self.ends[end][0]:
                        self.ends[end] = (slack, start)
                elif kind == "cell_arc":
                    if len(fields) != 6:
                        raise Unreadable(f"{path}:{number}: {len(fields)} fields in a cell arc line")
                    cell, arc, source, target = fields[1:5]
                    if arc == "combinational":
                        self.through[cell][source].add(target)
                    elif arc in CHECKS:
                        self.checked[cell].add(target)
                    elif arc == "Reg Clk to Q":
                        self.launch[cell].add(target)
                elif kind == "port":
                    self.ports[fields[1]] = fields[2]
                elif kind == "macro_pin":
                    self.macros.add(instance(fields[1]))
                elif kind == "clock":
                    self.clock_ports.update(name for name in fields[4].split() if name)
                elif kind == "worst" and fields[1] == side:
                    reported = float(fields[2]) * 1000.0
        self.through = {cell: dict(arcs) for cell, arcs in self.through.items()}
        self.checked = dict(self.checked)
        self.launch = dict(self.launch)
        if not self.ends:
            raise Unreadable(f"{path}: no {side} slack line")
        if reported is None:
            raise Unreadable(f"{path}: no worst {side} line")
        worst = min(slack for slack, _ in self.ends.values())
        if abs(worst - reported) > 0.5:
            raise Unreadable(f"{path}: worst {side} line {reported:.1f} ps against {worst:.1f} ps over its endpoints")


# Sign-off's netlist
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)")
DECLARATIONS = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")


class Netlist:
    def __init__(self, path, facts):
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
        self.facts = facts
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        text = re.sub(r"//[^\n]*", "", path.read_text())
        for statement in text.split(";"):
            words = statement.split()
            if not words or words[0] in DECLARATIONS:
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise Unreadable(f"{path}: unreadable statement '{' '.join(words)[:80]}'")
            cell, name, body = match.groups()
            name = name.lstrip("\\")
            pins = {}
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    # A bus pin takes a concatenation, most significant bit first.
                    bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = "" if "'" in bit else bit
                else:
                    pins[pin] = net.strip().lstrip("\\")
            self.cells[name] = (cell, pins)
            outputs = set().union(*facts.through.get(cell, {}).values()) | facts.launch.get(cell, set())
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in outputs:
                    self.drivers[net] = name
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise Unreadable(f"{path}: no instance")

    def launch_nets(self, names):
        nets = set()
        for name in names:
            cell, pins = self.cells[name]
            found = {pins[pin] for pin in self.facts.launch.get(cell, ()) if pins.get(pin)}
            if not found:
                raise Unreadable(f"{name} ({cell}) has no connected output of a clock-to-output arc")
            nets |= found
        return nets

    def reach(self, nets):
        """Endpoints (instance/pin, or output port) that the nets reach through combinational arcs."""
        outputs = {name for name, kind in self.facts.ports.items() if kind == "output"}
        ends = set()
        seen = set(nets)
        waiting = list(nets)
        while waiting:
            net = waiting.pop()
            if net in outputs:
                ends.add(net)
            for name, pin in self.loads[net]:
                cell, pins = self.cells[name]
                if cell not in self.facts.through and cell not in self.facts.checked and not CONSTANT_CELLS.match(cell):
                    raise Unreadable(f"cell {cell} of {name} has no arc in the facts")
                if pin in self.facts.checked.get(cell, ()):
                    ends.add(f"{name}/{pin}")
                for target in self.facts.through.get(cell, {}).get(pin, ()):
                    if pins.get(target) and pins[target] not in seen:
                        seen.add(pins[target])
                        waiting.append(pins[target])
        return ends

    def clock_gate(self, register):
        """The clock gate that drives the register's clock pin through buffers and inverters."""
        net = self.cells[register][1].get("CLK", "")
        while net in self.drivers:
            name = self.drivers[net]
            cell, pins = self.cells[name]
            if cell.startswith("ICG"):
                return name
            if not re.match(r"(BUF|INV)", cell) or "A" not in pins:
                return ""
            net = pins["A"]
        return ""


# Groups, each as (name, endpoints, startpoint test or None)
def signoff_groups(facts, netlist, control=None, lane_count=None):
    ends = facts.ends
    lanes = sorted({int(m.group(1)) for end in ends
                    for m in [re.match(r"g_lane\[(\d+)\]\.u_lane\.pointer[^/]*/D$", end)] if m})
    if not lanes or lanes != list(range(len(lanes))):
        raise Unreadable(f"pointer registers found in lanes {lanes}, not in lanes 0 up")
    if lane_count is not None and len(lanes) != lane_count:
        raise Unreadable(f"pointer registers in {len(lanes)} lanes, but the level has {lane_count}")

    def named(pattern):
        return {name for name in netlist.cells if re.fullmatch(pattern, name)}

    def registers(pattern):
        return {name for name in named(pattern) if facts.launch.get(netlist.cells[name][0])}

    def data_pins(names):
        return {f"{name}/D" for name in names}

    def starts_in(names):
        return lambda start: instance(start) in names or start in names

    groups = []
    for lane in lanes:
        pointers = registers(rf"g_lane\[{lane}\]\.u_lane\.pointer.*")
        groups.append((f"lane{lane}_into_pointer", data_pins(pointers), None))
        groups.append((f"lane{lane}_pointer_loop", data_pins(pointers) & netlist.reach(netlist.launch_nets(pointers)),
                       starts_in(pointers)))

    macros = facts.macros
    if not macros or not macros <= set(netlist.cells):
        raise Unreadable("the facts' macros are not all in the netlist")
    groups.append(("sram_launched", netlist.reach(netlist.launch_nets(macros)), starts_in(macros)))
    groups.append(("sram_captured", {end for end in ends if instance(end) in macros}, None))

    decision = registers(r"g_lane\[\d+\]\.u_expander\.(closed|decided|write_count).*")
    groups.append(("close_decision", data_pins(decision), None))

    gates = {name for name in named(r"g_lane\[\d+\]\.u_table_port\.g_half\[\d+\]\.u_clock_gate\..*")
             if netlist.cells[name][0].startswith("ICG")}
    groups.append(("table_gate_enable", {f"{name}/ENA" for name in gates}, None))

    egress = registers(r"u_egress\.(out|skid)_.*")
    egress_gates = {netlist.clock_gate(name) for name in egress} - {""}
    print(f"egress output and skid registers: {len(egress)}, their clock gates: {len(egress_gates)}")
    tready = {"m_axis_tready"}
    groups.append(("tready_fanout", (data_pins(egress) | {f"{name}/ENA" for name in egress_gates}) & netlist.reach(tready),
                   starts_in(tready)))

    turn = registers(r"u_egress\.turn.*")
    beat = registers(r"u_egress\.(out|skid)_data.*")
    print(f"egress turn registers: {len(turn)}, beat registers: {len(beat)}")
    groups.append(("egress_rotation", data_pins(beat) & netlist.reach(netlist.launch_nets(turn)), starts_in(turn)))

    # The divider is built only where the lane count is not a power of two.
    divider = registers(r"u_ingress\.(g_divider\..*|remainder.*)")
    if divider:
        state = registers(r"u_ingress\.state.*")
        print(f"divider registers: {len(divider)}, ingress state registers: {len(state)}")
        groups.append(("divider_registers", data_pins(divider), None))
        groups.append(("divider_to_state", data_pins(state) & netlist.reach(netlist.launch_nets(divider)),
                       starts_in(divider)))
    elif len(lanes) & (len(lanes) - 1) == 0:
        for name in ("divider_registers", "divider_to_state"):
            groups.append((name, f"no divider at {len(lanes)} lanes", None))
    else:
        raise Unreadable(f"no divider registers under u_ingress at {len(lanes)} lanes")

    # The metal revision's CONTROL flop is a spare, named as the metal stage chose it.
    if control:
        if control not in netlist.cells:
            raise Unreadable(f"CONTROL flop {control} is not in the netlist")
        holds = registers(r"g_lane\[\d+\]\.u_table_port\.hold.*")
        groups.append(("control_to_table_port", data_pins(holds) & netlist.reach(netlist.launch_nets({control})),
                       starts_in({control})))
        groups.append(("apb_registers", data_pins(registers(r"u_apb\..*") | {control}), None))

    for interface, prefixes in INTERFACES.items():
        for direction in ("input", "output"):
            ports = {name for name, kind in facts.ports.items() if kind == direction and name.startswith(prefixes)
                     and name not in STATIC_PORTS and name not in facts.clock_ports}
            if not ports:
                raise Unreadable(f"no {direction} port of the {interface} interface")
            if direction == "input":
                groups.append((f"input_{interface}", netlist.reach(ports), starts_in(ports)))
            else:
                groups.append((f"output_{interface}", ports, None))
    return groups


# Sign-off gives one fact per endpoint, the slack of its worst path and where that path starts, so
# a group that is defined by its endpoints alone is read exactly. A group that is also defined by
# where its paths start (the decode loop, SRAM-launched paths, the ready fan-out and the input
# ports) is exact only where the worst path into its endpoints starts in the group. Otherwise we
# give the worst path into the endpoints that its starts reach, which the group can be no worse
# than, and the worst of those endpoints whose worst path does start in it, which the group can be
# no better than. The reach is traced through sign-off's netlist and its combinational arcs,
# without case analysis, so it can hold more endpoints than the timed paths do.
def classify(ends, group):
    """One row of the sign-off table: exact, into_endpoints with its bound, absent, or an error."""
    name, endpoints, is_start = group
    if isinstance(endpoints, str):
        return {"group": name, "slack_ps": "", "endpoint": endpoints, "startpoint": "", "basis": "absent", "bound_ps": ""}
    into = [(slack, end, start) for end, (slack, start) in ends.items() if end in endpoints]
    if not into:
        return {"group": name, "basis": f"error: none of its {len(endpoints)} endpoints has a line"}
    worst_into = min(into)
    if is_start is None:
        slack, end, start = worst_into
        return {"group": name, "slack_ps": slack, "endpoint": end, "startpoint": start, "basis": "exact", "bound_ps": ""}
    matched = [row for row in into if is_start(row[2])]
    if matched and min(matched)[0] <= worst_into[0]:
        slack, end, start = min(matched)
        return {"group": name, "slack_ps": slack, "endpoint": end, "startpoint": start, "basis": "exact", "bound_ps": ""}
    slack, end, start = worst_into
    return {"group": name, "slack_ps": slack, "endpoint": end, "startpoint": start, "basis": "into_endpoints",
            "bound_ps": min(matched)[0] if matched else ""}


def signoff_table(args):
    args.out.unlink(missing_ok=True)
    timing = args.signoff / "timing" / "func"
    try:
        setup = Facts(timing / "SS" / "sta.tsv", "max")
        hold = Facts(timing / "FF" / "sta.tsv", "min")
        netlist = Netlist(args.signoff / "layout" / "final.v", setup)
        print(f"sign-off endpoints: setup {len(setup.ends)}, hold {len(hold.ends)}, ports {len(setup.ports)}, "
              f"macros {len(setup.macros)}, instances {len(netlist.cells)}")
        groups = signoff_groups(setup, netlist, args.control, args.lanes)
    except Unreadable as error:
        print(f"path_groups: {error}", file=sys.stderr)
        return 1

    rows = [dict(classify(setup.ends, ("worst_setup", set(setup.ends), None)), corner="SS"),
            dict(classify(hold.ends, ("worst_hold", set(hold.ends), None)), corner="FF")]
    rows += [dict(classify(setup.ends, group), corner="SS") for group in groups]

    failed = 0
    with open(args.out, "w", newline="") as out:
        writer = csv.DictWriter(out, SIGNOFF_FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            if row["basis"].startswith("error"):
                failed += 1
                print(f"FAIL {row['group']}: {row['basis']}")
                writer.writerow({"group": row["group"], "basis": row["basis"]})
                continue
            if row["basis"] == "absent":
                writer.writerow(row)
                print(f"{row['group']:22} {'absent':>12}  {row['endpoint']}")
                continue
            bound = f"{row['bound_ps']:.2f}" if row["bound_ps"] != "" else ""
            writer.writerow(dict(row, slack_ps=f"{row['slack_ps']:.2f}", bound_ps=bound))
            note = ""
            if row["basis"] != "exact":
                note = f"  (at most {bound} ps)" if bound else "  (no endpoint's worst path starts in the group)"
            print(f"{row['group']:22} {row['slack_ps']:9.2f} ps  {row['basis']:14} {row['endpoint']}{note}")
    return 1 if failed else 0


# The joined table
def read_table(path, fields):
    if not Path(path).is_file():
        raise Unreadable(f"{path} is missing")
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != fields:
            raise Unreadable(f"{path}: columns {reader.fieldnames}, expected {fields}")
        rows = {row["group"]: row for row in reader}
    if not rows:
        raise Unreadable(f"{path}: no group")
    return rows


def joined_table(args):
    args.out.unlink(missing_ok=True)
    try:
        stages = []
        for item in args.flow:
            label, _, path = item.partition("=")
            if not path:
                raise Unreadable(f"--flow {item}: expected LABEL=FILE")
            stages.append((label, read_table(path, FLOW_FIELDS)))
        signoff = read_table(args.signoff, SIGNOFF_FIELDS)
    except Unreadable as error:
        print(f"path_groups: {error}", file=sys.stderr)
        return 1

    names = list(signoff)
    for _, rows in stages:
        names += [name for name in rows if name not in names]

    failed = 0
    header = ["group"] + [label for label, _ in stages] + ["sign-off", "sign-off basis", "sign-off endpoint"]
    lines = []
    for name in names:
        line = [name]
        # A group whose logic the level does not build is absent in every view, or the views disagree.
        absent = [rows[name]["slack_ps"] == "absent" for _, rows in stages if name in rows]
        if name in signoff:
            absent.append(signoff[name]["basis"] == "absent")
        if any(absent) and not all(absent):
            print(f"path_groups: {name} is absent in some views and timed in others", file=sys.stderr)
            failed += 1
        for label, rows in stages:
            row = rows.get(name)
            if row is None:
                line.append("missing")
                failed += 1
                continue
            if row["slack_ps"] == "absent":
                line.append("absent")
                continue
            cell = f"{float(row['slack_ps']):.1f}"
            if name == "worst_hold" and row["corner"] != "FF":
                cell += f" ({row['corner']})"
            line.append(cell)
        row = signoff.get(name)
        if row is None or row["basis"].startswith("error"):
            failed += 1
            line += ["missing", "missing" if row is None else row["basis"], ""]
        elif row["basis"] == "absent":
            line += ["absent", row["endpoint"], ""]
        elif row["basis"] == "exact":
            line += [f"{float(row['slack_ps']):.1f}", "exact", f"``{row['endpoint']}``"]
        else:
            basis = f"at most {float(row['bound_ps']):.1f}" if row["bound_ps"] else "no line starts in group"
            line += [f">= {float(row['slack_ps']):.1f}", basis, f"``{row['endpoint']}``"]
        lines.append(line)

    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [f"Worst slack by path group of {args.level} in ps, func mode, setup at SS and hold at FF", "", rule,
            "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    text += [rule, "",
             "A sign-off figure marked >= is the worst path into the endpoints that the group's starts reach,",
             "and the group's own worst path can be better. Its basis gives the worst of those endpoints whose",
             "worst path starts in the group, which the group's own worst path can't be better than.", ""]
    if any(line[-3] == "absent" for line in lines):
        text += ["A group marked absent has no logic in this level: the header's divider is built only where",
                 "the lane count is not a power of two.", ""]
    Path(args.out).write_text("\n".join(text))
    if failed:
        print(f"path_groups: {failed} cells without a figure", file=sys.stderr)
    return 1 if failed else 0


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    signoff = commands.add_parser("signoff", help="classify sign-off's endpoint facts into the groups")
    signoff.add_argument("--signoff", type=Path, required=True, help="sign-off's output folder of one level")
    signoff.add_argument("--out", type=Path, required=True)
    signoff.add_argument("--control", help="the metal revision's CONTROL flop, for its own groups")
    signoff.add_argument("--lanes", type=int, help="the level's lane count, which the pointer registers must show")
    table = commands.add_parser("table", help="join the stages' tables and sign-off's into one")
    table.add_argument("--level", required=True)
    table.add_argument("--flow", action="append", default=[], help="LABEL=FILE, a stage's table, in column order")
    table.add_argument("--signoff", type=Path, required=True, help="the table that the signoff command writes")
    table.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    return signoff_table(args) if args.command == "signoff" else joined_table(args)


if __name__ == "__main__":
    sys.exit(main())
