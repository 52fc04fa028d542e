#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

UNITS = ["u_intake", "u_writer"] + [f"g_slice[{bank}]" for bank in range(8)] + \
    ["u_table", "u_trig", "u_gather", "u_builder", "u_fifo", "u_tx", "u_switch", "u_apb", "u_cfg", "u_seq"]
TOP = "top-level"

KINDS = [
    ("clock", "clock buffers and wires"),
    ("gated", "register clock pins, gated"),
    ("ungated", "register clock pins, ungated"),
    ("gate", "clock gates"),
    ("hold", "hold cells"),
    ("macro", "macros"),
    ("logic", "logic"),
    ("spare", "spare cells"),
    ("physical", "fill and antenna cells"),
]

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"^[AB]_DOUT")
REGISTER = re.compile(r"^sg13g2_(s?df|dl[lh])")
REGISTER_CLOCK_PINS = {"CLK", "GATE", "GATE_N"}
CLOCK_GATE = re.compile(r"^sg13g2_(slgcp|lgcp)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
DELAY = re.compile(r"^sg13g2_dlygate")
CLOCK_MUX = re.compile(r"^sg13g2_mux2_")
# The rate switch joins its two gated clocks in an OR gate.
CLOCK_JOIN = re.compile(r"^sg13g2_or2_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna|tap)")
MACRO_CELL = re.compile(r"^RM_")
# spare cells of the spare stage, whose outputs are left free
SPARE = re.compile(r"^spare_")


class Failure(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=])
""", re.VERBOSE | re.DOTALL)


class Netlist:
    def __init__(self, path):
        try:
            with open(path) as file:
                text = file.read()
        except OSError as error:
            raise Failure(f"netlist: {error}")
        self.path = path
        self.tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                raise Failure(f"{path} line {line}: cannot read {text[position:position + 40]!r}")
            position = match.end()
            if match.lastgroup not in ("space", "comment"):
                value = match.group(match.lastgroup)
                self.tokens.append(value[1:] if match.lastgroup == "escaped" else value)
        self.position = 0
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.read_module()

    def take(self, wanted=None):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: ends inside a statement")
        token = self.tokens[self.position]
        if wanted is not None and token != wanted:
            raise Failure(f"{self.path}: expected {wanted!r}, found {token!r} (token {self.position})")
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def signal(self):
        token = self.take()
        if token == "{":
            raise Failure(f"{self.path}: nested concatenation in a connection")
        if re.match(r"^\d", token):
            return None
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise Failure(f"{self.path}: part select {token}[{index}:...] in a connection")
            self.take("]")
            return f"{token}[{index}]"
        return token

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()
            bits = [name] if width is None else \
                [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
            if self.take() == ";":
                return

    def instance(self, cell):
        name = self.take()
        if name in self.cells:
            raise Failure(f"{self.path}: instance {name} appears twice")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            if self.peek() == "{":
                self.take("{")
                bits = [self.signal()]
                while self.take() == ",":
                    bits.append(self.signal())
                for position, signal in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = signal
            else:
                pins[pin] = self.signal() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells[name] = cell
        self.pins[name] = pins

    def read_module(self):
        self.take("module")
        self.top = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.signal()
                self.take("=")
                right = self.signal()
                self.take(";")
                if left is not None and right is not None:
                    self.alias[left] = right
            else:
                self.instance(token)
        if self.peek() is not None:
            raise Failure(f"{self.path}: more than one module; a flat netlist is expected")
        if not self.cells:
            raise Failure(f"{self.path}: no instance")

    def net(self, signal):
        while signal in self.alias:
            signal = self.alias[signal]
        return signal

    def connect(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            cell = self.cells[name]
            outputs = 0
            for pin, signal in pins.items():
                if signal is None:
                    continue
                net = self.net(signal)
                if pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin):
                    self.driver[net] = (name, pin)
                    outputs += 1
                else:
                    self.loads[net].append((name, pin))
            # the clock tree builder leaves buffers with no output as dummy loads
            if not outputs and not PHYSICAL.match(cell) and not BUFFER.match(cell) and not INVERTER.match(cell) and \
                    not SPARE.match(name) and \
                    not any(pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin) for pin in pins):
                raise Failure(f"{self.path}: cannot tell the output of {name} ({cell})")

    # a gate with all its inputs on one net, as in the duty-balanced ro_clk leg
    def tied_inputs(self, name):
        if REGISTER.match(self.cells[name]) or MACRO_CELL.match(self.cells[name]):
            return None
        nets = {self.net(signal) for pin, signal in self.pins[name].items()
                if signal is not None and pin not in OUTPUT_PINS}
        return nets.pop() if len(nets) == 1 and len(self.pins[name]) > 2 else None

    def output_net(self, name):
        for pin, signal in self.pins[name].items():
            if signal is not None and (pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin)):
                return self.net(signal)
        return None


# power and activity

def read_power(path):
    try:
        file = open(path)
    except OSError as error:
        raise Failure(f"power: {error}")
    with file:
        header = file.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path}: no column {', '.join(missing)} (header: {' '.join(header)})")
        index = {column: header.index(column) for column in COLUMNS}
        rows = {}
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: {len(fields)} fields, {len(header)} expected")
            try:
                values = [float(fields[index[column]]) for column in COLUMNS[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power figure is not a number")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12) + 1e-15:
                raise Failure(f"{path} line {number}: total is not the sum of its parts")
            name = fields[index["instance"]]
            if name in rows:
                raise Failure(f"{path} line {number}: {name} appears twice")
            rows[name] = (fields[index["cell"]], internal, switching, leakage)
    if not rows:
        raise Failure(f"{path}: no instance")
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    try:
        file = open(path)
    except OSError as error:
        raise Failure(f"activity: {error}")
    activity = {}
    applying = None
    with file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            if not line:
                continue
            match = ACTIVITY.match(line)
            # the figures end in a loop that hands them to the timer
            if not match and applying is None and line.startswith("foreach "):
                applying = number
            if applying is not None:
                if match:
                    raise Failure(f"{path} line {number}: activity after the loop of line {applying}")
                continue
            if not match:
                raise Failure(f"{path} line {number}: cannot read {line[:60]!r}")
            try:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise Failure(f"{path} line {number}: toggle rate or duty is not a number")
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def clock_ports(path):
    try:
        with open(path) as file:
            design = json.load(file)
        return [clock["port"] for clock in design["clocks"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: cannot read the clock ports ({error})")


# clock nets: from the clock ports and the clock gates' outputs through buffers, inverters and
# clock muxes

def trace_clocks(netlist, ports):
    clock_nets = {}
    waiting = []
    for port in ports:
        if port not in netlist.inputs:
            raise Failure(f"{netlist.path}: clock port {port} is not an input of {netlist.top}")
        clock_nets[port] = None
        waiting.append(port)
    sinks = []
    dummies = set()
    while waiting:
        net = waiting.pop()
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name]
            passes = (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" \
                or netlist.tied_inputs(name) \
                or CLOCK_MUX.match(cell) and pin in ("A0", "A1") \
                or CLOCK_JOIN.match(cell) \
                or CLOCK_GATE.match(cell) and pin == "CLK"
            if passes:
                output = netlist.output_net(name)
                if output is None:
                    dummies.add(name)
                elif output not in clock_nets:
                    clock_nets[output] = net
                    waiting.append(output)
            else:
                sinks.append((name, pin))
    return clock_nets, sinks, dummies


def clock_root(netlist, net, roots):
    # the port and whether a clock gate is passed, through the functional input of each mux
    if net in roots:
        return roots[net]
    roots[net] = ("?", False)
    root = ("?", False)
    if net in netlist.inputs:
        root = (net, False)
    elif net in netlist.driver:
        driver, _ = netlist.driver[net]
        cell = netlist.cells[driver]
        pins = netlist.pins[driver]
        if CLOCK_GATE.match(cell):
            root = (clock_root(netlist, netlist.net(pins["CLK"]), roots)[0], True)
        elif CLOCK_MUX.match(cell):
            root = clock_root(netlist, netlist.net(pins["A0"]), roots)
        elif BUFFER.match(cell) or INVERTER.match(cell):
            root = clock_root(netlist, netlist.net(pins["A"]), roots)
        elif netlist.tied_inputs(driver):
            root = clock_root(netlist, netlist.tied_inputs(driver), roots)
        elif CLOCK_JOIN.match(cell):
            inputs = [clock_root(netlist, netlist.net(signal), roots)
                      for pin, signal in pins.items() if pin not in OUTPUT_PINS]
            root = (" or ".join(sorted({port for port, _ in inputs})), any(gated for _, gated in inputs))
    roots[net] = root
    return root


def clock_source(netlist, name, activity):
    # nearest clock gate ahead of a register, and the frequency at the nearest port or mux
    net = netlist.net(next(netlist.pins[name][pin] for pin in REGISTER_CLOCK_PINS if pin in netlist.pins[name]))
    gate = None
    for _ in range(200):
        if net in netlist.inputs:
            point = net
            break
        if net not in netlist.driver:
            raise Failure(f"clock of {name}: net {net} has no driver")
        driver, pin = netlist.driver[net]
        cell = netlist.cells[driver]
        if CLOCK_GATE.match(cell):
            gate = gate or driver
            net = netlist.net(netlist.pins[driver]["CLK"])
        elif BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.net(netlist.pins[driver]["A"])
        elif netlist.tied_inputs(driver):
            net = netlist.tied_inputs(driver)
        else:
            point = f"{driver}.{pin}"
            break
    else:
        raise Failure(f"clock of {name}: no port or mux within 200 cells")
    if point not in activity:
        raise Failure(f"activity: nothing for {point}, the clock of {name}")
    frequency = activity[point][0] / 2
    if frequency <= 0:
        raise Failure(f"activity: clock {point} of {name} does not toggle")
    return gate, frequency


# units: by instance name, else by the units that a cell's output reaches

def unit_by_name(name):
    head = name.split(".", 1)[0]
    if head in UNITS:
        return head
    if "." in name:
        return TOP
    return None


def assign_units(netlist, registers, clock_nets):
    named = {}
    for name in netlist.cells:
        unit = unit_by_name(name)
        if unit is None and name in registers:
            unit = TOP
        named[name] = unit

    # a clock gate or mux passes its share on to the registers behind it
    ends = {name: unit for name, unit in named.items()
            if name in registers or netlist.output_net(name) not in clock_nets}
    reached = {}

    # endpoints reached by unit, counted along every path
    def reach(name):
        if ends.get(name) is not None:
            return {ends[name]: 1}
        if name in reached:
            return reached[name]
        reached[name] = {}
        found = defaultdict(int)
        net = netlist.output_net(name)
        if net is not None:
            if net in netlist.outputs:
                found[TOP] += 1
            for load, _ in netlist.loads.get(net, []):
                if PHYSICAL.match(netlist.cells[load]):
                    continue
                for unit, count in reach(load).items():
                    found[unit] += count
        reached[name] = dict(found)
        return reached[name]

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    shares = {}
    for name in netlist.cells:
        found = {named[name]: 1} if named[name] is not None else reach(name)
        endpoints = sum(found.values())
        shares[name] = {unit: count / endpoints for unit, count in found.items()} if endpoints else {TOP: 1.0}
    return shares


def group_of(name, merge):
    group = re.sub(r"(\[\d+\])*_reg(\[\d+\])*$", "", name)
    if merge:
        group = re.sub(r"^g_slice\[\d+\]", "g_slice[*]", group)
    return group


def mw(watts, digits):
    return f"{round(watts * 1e3, digits) + 0.0:.{digits}f}"


def table(lines, heading, rows, formats):
    widths = [max(len(str(cell)) for cell in column) for column in zip(heading, *rows)]
    for row in [heading] + rows:
        text = []
        for cell, width, align in zip(row, widths, formats):
            text.append(f"{cell:{align}{width}}")
        lines.append("  ".join(text).rstrip())


def breakdown(arguments):
    folder = arguments.signoff
    power = read_power(os.path.join(folder, "power", "instances.tsv"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    netlist = Netlist(arguments.netlist)
    netlist.connect()
    ports = clock_ports(arguments.design)

    # every instance in both, with the same cell
    for name, cell in netlist.cells.items():
        if name not in power:
            raise Failure(f"{name} ({cell}) of the netlist has no power in {folder}")
        if power[name][0] != cell:
            raise Failure(f"{name} is {cell} in the netlist and {power[name][0]} in the power table")
    for name, (cell, *_) in power.items():
        if name not in netlist.cells and not PHYSICAL.match(cell):
            raise Failure(f"cannot classify {name} ({cell}): not in the netlist and not a fill or antenna cell")

    clock_nets, sinks, dummies = trace_clocks(netlist, ports)
    for name, pin in sinks:
        cell = netlist.cells[name]
        if not (REGISTER.match(cell) and pin in REGISTER_CLOCK_PINS or MACRO_CELL.match(cell) or PHYSICAL.match(cell)):
            raise Failure(f"cannot classify {name} ({cell}): clock net on its pin {pin}")
    registers = {name for name, cell in netlist.cells.items() if REGISTER.match(cell)}
    units = assign_units(netlist, registers, clock_nets)

    # kind of every instance; a register's internal power is its clock pin's, the rest is logic
    kind_of = {}
    gate_of = {}
    frequency_of = {}
    for name, cell in netlist.cells.items():
        output = netlist.output_net(name)
        if name in registers:
            gate_of[name], frequency_of[name] = clock_source(netlist, name, activity)
        if MACRO_CELL.match(cell):
            kind_of[name] = "macro"
        elif SPARE.match(name):
            kind_of[name] = "spare"
        elif CLOCK_GATE.match(cell):
            kind_of[name] = "gate"
        elif name in registers:
            kind_of[name] = "gated" if gate_of[name] else "ungated"
        elif output in clock_nets or name in dummies:
            kind_of[name] = "clock"
        elif DELAY.match(cell) or BUFFER.match(cell) and name.startswith("hold"):
            kind_of[name] = "hold"
        elif PHYSICAL.match(cell):
            kind_of[name] = "physical"
        else:
            kind_of[name] = "logic"
    for name, (cell, *_) in power.items():
        if name not in netlist.cells:
            kind_of[name] = "physical"
            units[name] = {TOP: 1.0}

    # sums in W: kind -> [count, internal, switching, leakage], and unit x kind
    by_kind = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_count = defaultdict(float)
    clock_roots = defaultdict(lambda: [0, 0.0, 0.0])
    roots = {}
    for name, (cell, internal, switching, leakage) in power.items():
        kind = kind_of[name]
        parts = [(kind, internal, switching, leakage)]
        if kind in ("gated", "ungated"):
            parts = [(kind, internal, 0.0, 0.0), ("logic", 0.0, switching, leakage)]
        for index, (part, inside, outside, leak) in enumerate(parts):
            sums = by_kind[part]
            sums[0] += 1 if index == 0 else 0
            sums[1] += inside
            sums[2] += outside
            sums[3] += leak
            for unit, share in units[name].items():
                by_unit[unit][part] += share * (inside + outside + leak)
        for unit, share in units[name].items():
            unit_count[unit] += share
        if kind == "clock":
            output = netlist.output_net(name)
            if output is None:
                output = netlist.net(netlist.pins[name]["A"])
            port, gated = clock_root(netlist, output, roots)
            sums = clock_roots[(port, "behind a gate" if gated else "ahead of the gates")]
            sums[0] += 1
            sums[1] += internal + leakage
            sums[2] += switching

    total = [sum(values[index] for values in by_kind.values()) for index in range(1, 4)]
    grand = sum(total)
    listed = sum(internal + switching + leakage for _, internal, switching, leakage in power.values())
    if abs(grand - listed) > 1e-9:
        raise Failure(f"the kinds add up to {mw(grand, 4)} mW, the table to {mw(listed, 4)} mW")

    lines = []
    lines.append(f"power of {folder}")
    lines.append(f"netlist {arguments.netlist}, {len(netlist.cells)} cells, {len(power)} instances with power")
    lines.append(f"total {mw(grand, 3)} mW: internal {mw(total[0], 3)}, switching {mw(total[1], 3)}, "
                 f"leakage {mw(total[2], 3)}")
    lines.append("A register's internal power is counted as its clock pin's, and its switching and leakage "
                 "as logic.")
    lines.append("")

    rows = []
    for kind, label in KINDS:
        count, internal, switching, leakage = by_kind.get(kind, [0, 0.0, 0.0, 0.0])
        summed = internal + switching + leakage
        rows.append([label, count, f"{mw(internal, 3)}", f"{mw(switching, 3)}", f"{mw(leakage, 4)}",
                     f"{mw(summed, 3)}", f"{100 * summed / grand:.1f}"])
    rows.append(["total", len(power), f"{mw(total[0], 3)}", f"{mw(total[1], 3)}", f"{mw(total[2], 4)}",
                 f"{mw(grand, 3)}", "100.0"])
    table(lines, ["kind", "cells", "internal_mW", "switching_mW", "leakage_mW", "total_mW", "percent"], rows,
          ["<", ">", ">", ">", ">", ">", ">"])
    lines.append("")

    rows = [[root, place, count, mw(inside, 3), mw(outside, 3), mw(inside + outside, 3)]
            for (root, place), (count, inside, outside) in sorted(clock_roots.items())]
    table(lines, ["clock buffers from", "", "cells", "internal_mW", "switching_mW", "total_mW"], rows,
          ["<", "<", ">", ">", ">", ">"])
    cells = defaultdict(lambda: [0, 0.0])
    for name, kind in kind_of.items():
        if kind == "clock":
            cell, internal, switching, leakage = power[name]
            cells[cell][0] += 1
            cells[cell][1] += internal + switching + leakage
    lines.append("clock cells: " + ", ".join(f"{cell} {count} ({mw(summed, 3)} mW)" for cell, (count, summed)
                                              in sorted(cells.items(), key=lambda item: -item[1][1])))
    lines.append("")

    # unit x kind
    kinds = [kind for kind, _ in KINDS if any(by_unit[unit].get(kind) for unit in by_unit)]
    heading = ["unit", "cells"] + kinds + ["total"]
    rows = []
    for unit in UNITS + [TOP]:
        if unit not in unit_count:
            continue
        values = by_unit[unit]
        rows.append([unit, f"{unit_count[unit]:.0f}"] + [f"{mw(values.get(kind, 0.0), 3)}" for kind in kinds] +
                    [f"{mw(sum(values.values()), 3)}"])
    lines.append("by unit, mW (a cell without a unit in its name is shared out by the registers, macros, "
                 "ports and named cells that its output reaches, through clock gates and muxes)")
    table(lines, heading, rows, ["<"] + [">"] * (len(heading) - 1))
    lines.append("")

    # register groups
    groups = defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": 0.0, "toggles": 0.0, "gates": set()})
    for name in registers:
        q_pin = f"{name}.Q"
        if q_pin not in activity:
            raise Failure(f"activity: nothing for {q_pin}")
        group = groups[group_of(name, arguments.merge_slices)]
        _, internal, switching, leakage = power[name]
        group["flops"] += 1
        group["power"] += internal + switching + leakage
        group["clock"] += internal
        group["toggles"] += activity[q_pin][0] / frequency_of[name]
        group["gates"].add(gate_of[name] or "no")
    rows = []
    for group, values in sorted(groups.items(), key=lambda item: -item[1]["power"]):
        gates = sorted(values["gates"])
        if len(gates) > 1 and arguments.merge_slices:
            gates = sorted({re.sub(r"^g_slice\[\d+\]", "g_slice[*]", gate) for gate in gates})
        gated = ", ".join(gates)
        rows.append([group, values["flops"], f"{mw(values['power'], 4)}", f"{mw(values['clock'], 4)}",
                     f"{values['toggles'] / values['flops']:.4f}", gated])
    lines.append("register groups: flops, total and internal mW, mean Q toggles per cycle of the flop's clock, "
                 "clock gate")
    table(lines, ["group", "flops", "mW", "internal_mW", "toggles", "gate"], rows,
          ["<", ">", ">", ">", ">", "<"])
    lines.append("")
    lines.append(f"power_breakdown: {mw(grand, 3)} mW in {len(power)} instances, {len(registers)} registers "
                 f"in {len(groups)} groups")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder with power/instances.tsv and activity/activity.tcl")
    parser.add_argument("netlist", help="final netlist of the same layout")
    parser.add_argument("--design", default="design.json", help="design.json, for the clock ports")
    parser.add_argument("--merge-slices", action="store_true", help="one register group for all bank slices")
    arguments = parser.parse_args()
    try:
        lines = breakdown(arguments)
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        sys.exit(1)
    print("\n".join(lines))
    report = os.environ.get("REPORT")
    if report:
        os.makedirs(os.path.dirname(report) or ".", exist_ok=True)
        with open(report, "w") as file:
            file.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
