#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
LATCH = re.compile(r"sg13g2_dl[hl]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
SCAN_OUT_GATE = re.compile(r"sg13g2_and2_")
HELD_HIGH = {"scan_mode", "scan_en", "rst_core_n", "rst_rd_n", "presetn"}
SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
SRAM_CORES = {"RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}
MARGIN = 64
PERIOD_NS = 40


class Failure(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"netlist line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            kind, value = "name", value[1:]
        found.append((kind, value))
    return found


def constant_bits(literal):
    if "'" not in literal:
        literal = f"32'd{literal}"
    width, rest = literal.split("'")
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 10:
        bits = format(int(digits), "b")
    else:
        step = {2: 1, 8: 3, 16: 4}[base]
        bits = "".join(digit * step if digit in "xz" else format(int(digit, base), f"0{step}b")
                       for digit in digits)
    width = int(width) if width else len(bits)
    return [f"1'b{bit}" for bit in bits.rjust(width, "0")[-width:]]


class Netlist:
    def __init__(self, path, top):
        self.items = tokenize(open(path).read())
        self.position = 0
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.cells = {}
        self.masters = {}
        self.aliases = []
        modules = []
        while self.peek()[0] != "end":
            modules.append(self.module())
        if modules != [top]:
            raise Failure(f"{path} holds modules {modules}, expected {top} alone")

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else ("end", "")

    def take(self, wanted=None):
        kind, text = self.peek()
        if kind == "end" or (wanted is not None and text != wanted):
            raise Failure(f"netlist token {self.position}: expected {wanted or 'more'}, found {text!r}")
        self.position += 1
        return text

    def name(self):
        if self.peek()[0] != "name":
            raise Failure(f"netlist token {self.position}: expected a name, found {self.peek()[1]!r}")
        return self.take()

    def integer(self):
        text = self.take()
        if not text.isdigit():
            raise Failure(f"netlist token {self.position}: expected a number, found {text!r}")
        return int(text)

    def bits(self, name, high=None, low=None):
        if high is None:
            if name not in self.ranges:
                return [name]
            high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, text = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.integer()
                self.take("{")
                bits = self.expression() * count
                self.take("}")
            else:
                bits = self.expression()
                while self.peek()[1] == ",":
                    self.take(",")
                    bits += self.expression()
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(self.take())
        name = self.name()
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take("[")
        high = low = self.integer()
        if self.peek()[1] == ":":
            self.take(":")
            low = self.integer()
        self.take("]")
        return self.bits(name, high, low)

    def declaration(self):
        keyword = self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            self.take(":")
            bounds = (high, self.integer())
            self.take("]")
        while True:
            name = self.name()
            if bounds:
                self.ranges[name] = bounds
            if keyword != "wire":
                self.directions[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        master = self.name()
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise Failure(f"instance {name} appears twice")
        self.cells[name] = pins
        self.masters[name] = master

    def module(self):
        self.take("module")
        name = self.name()
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                self.ports.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            text = self.peek()[1]
            if text in ("input", "output", "wire"):
                self.declaration()
            elif text == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise Failure(f"assign of {len(right)} bits to {len(left)}")
                self.aliases += zip(left, right)
            elif self.peek()[0] == "name":
                self.instance()
            else:
                raise Failure(f"netlist token {self.position}: unexpected {text!r}")
        self.take("endmodule")
        return name


# chain tracing

class Connectivity:
    def __init__(self, netlist):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.aliases:
            self.join(left, right)
        self.loads = {}
        for cell, pins in netlist.cells.items():
            for pin, bits in pins.items():
                for bit in bits:
                    self.loads.setdefault(self.find(bit), []).append((cell, pin))
        self.outputs = {}
        for port, direction in netlist.directions.items():
            if direction == "output" and port == "scan_out":
                for bit in netlist.bits(port):
                    self.outputs.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a

    def output_net(self, cell, pin):
        bits = self.netlist.cells[cell].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    # scan inputs, lockup latches and scan outputs that a net reaches through buffers and inverters
    def next_elements(self, start, inverted):
        found = []
        stack = [(start, inverted)]
        visited = set()
        while stack:
            bit, inverted = stack.pop()
            root = self.find(bit)
            if root in visited:
                continue
            visited.add(root)
            found += [("port", port, inverted) for port in self.outputs.get(root, [])]
            for cell, pin in self.loads.get(root, []):
                master = self.netlist.masters[cell]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", cell, inverted))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", cell, inverted))
                elif BUFFER.match(master) and pin == "A" and self.output_net(cell, "X"):
                    stack.append((self.output_net(cell, "X"), inverted))
                elif INVERTER.match(master) and pin == "A" and self.output_net(cell, "Y"):
                    stack.append((self.output_net(cell, "Y"), not inverted))
                elif (SCAN_OUT_GATE.match(master) and pin == "A" and self.output_net(cell, "X")
                      and self.from_scan_mode(self.output_net(cell, "B"))):
                    stack.append((self.output_net(cell, "X"), inverted))
        return found

    # whether a net is the scan_mode input, directly or through buffers
    def from_scan_mode(self, bit):
        if bit is None:
            return False
        ports = {self.find(port_bit) for port_bit in self.netlist.bits("scan_mode")}
        root = self.find(bit)
        for _ in range(8):
            if root in ports:
                return True
            drivers = [cell for cell, pin in self.loads.get(root, [])
                       if pin == "X" and BUFFER.match(self.netlist.masters[cell])]
            if len(drivers) != 1 or len(self.netlist.cells[drivers[0]].get("A", [])) != 1:
                return False
            root = self.find(self.netlist.cells[drivers[0]]["A"][0])
        return False


# chain order written by the scan stage: chain, position, instance, cell and tree, as Tcl lists
def read_order(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        match = re.fullmatch(r"(\d+) (\d+) (\{[^}]*\}|\S+) (\S+) (\S+)", line.strip())
        if not match:
            raise Failure(f"{path} line {number} cannot be read: {line.strip()}")
        chain, position, instance = int(match.group(1)), int(match.group(2)), match.group(3)
        members = chains.setdefault(chain, [])
        if position != len(members):
            raise Failure(f"{path} line {number}: position {position} of chain {chain} out of order")
        members.append(instance.strip("{}").replace("\\", ""))
    return chains


def trace(connectivity, index):
    netlist = connectivity.netlist
    start = f"scan_in[{index}]"
    if netlist.directions.get("scan_in") != "input" or start not in netlist.bits("scan_in"):
        raise Failure(f"chain {index}: the netlist has no input {start}")
    members = []
    seen = set()
    last = start
    outputs = [(start, False)]
    while True:
        found = []
        for bit, inverted in outputs:
            found += connectivity.next_elements(bit, inverted)
        if not found:
            raise Failure(f"chain {index}: nothing on the chain follows {last}")
        if len(found) > 1:
            raise Failure(f"chain {index}: {last} feeds {len(found)} chain inputs: "
                          + ", ".join(entry[1] for entry in found[:4]))
        kind, name, inverted = found[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise Failure(f"chain {index}: ends on {name} after {last}")
            return members, inverted
        if name in seen:
            raise Failure(f"chain {index}: loops back to {name}")
        seen.add(name)
        members.append((kind, name))
        last = name
        outputs = [(bit, inverted) for bit in [connectivity.output_net(name, "Q")] if bit]
        outputs += [(bit, not inverted) for bit in [connectivity.output_net(name, "Q_N")] if bit]


# stimulus: a single one in zeros and a single zero in ones at places that differ per chain,
# then 0011 repeats, then a pseudo-random run, so that any shift of the stream shows
def pattern(index, length):
    bits = [0] * 16 + [1] * 16 + [0, 0, 1, 1] * 8
    bits[3 + index] = 1
    bits[16 + 12 - index] = 0
    state = 0xACE1 ^ (0x1F35 * (index + 1))
    while len(bits) < length:
        state = (state >> 1) ^ (0xB400 if state & 1 else 0)
        bits.append(state & 1)
    return bits[:length]


def write_bench(netlist, top, folder, cycles, chains):
    lines = ["`timescale 1ns/10ps", "module scan_shift_bench;"]
    for port in netlist.ports:
        bounds = netlist.ranges.get(port)
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if netlist.directions.get(port) == "input":
            lines.append(f"  reg {width}{port} = {int(port in HELD_HIGH)};")
        else:
            lines.append(f"  wire {width}{port};")
    connections = ", ".join(f".{port}({port})" for port in netlist.ports)
    lines += [
        f"  {top} dut ({connections});",
        f"  reg [{chains - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  initial begin",
        f'    $readmemb("{folder}/stimulus.txt", stimulus);',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        f"      #{PERIOD_NS * 3 // 8} $display(\"shift %0d %b\", cycle, scan_out);",
        f"      #{PERIOD_NS // 8} scan_clk = 1;",
        f"      #{PERIOD_NS // 2} scan_clk = 0;",
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(f"{folder}/bench.v", "w") as file:
        file.write("\n".join(lines) + "\n")


def run(command, limit, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} ran past {limit} s")
    with open(log, "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode:
        raise Failure(f"{command[0]} failed ({result.returncode}); see {log}")
    return result.stdout


def check(arguments):
    folder = os.path.abspath(arguments.work)
    os.makedirs(folder, exist_ok=True)
    netlist = Netlist(arguments.netlist, arguments.top)
    connectivity = Connectivity(netlist)
    chains = arguments.chains
    width = len(netlist.bits("scan_in")) if netlist.directions.get("scan_in") == "input" else 0
    if width != chains or len(netlist.bits("scan_out")) != chains:
        raise Failure(f"scan_in and scan_out are {width} and {len(netlist.bits('scan_out'))} bits, "
                      f"expected {chains} chains")

    # chains from the netlist
    lengths = []
    inversions = []
    stitched = set()
    traced = []
    for index in range(chains):
        members, inverted = trace(connectivity, index)
        flops = [name for kind, name in members if kind == "flop"]
        if not flops:
            raise Failure(f"chain {index}: no scan flop between scan_in[{index}] and scan_out[{index}]")
        stitched.update(flops)
        traced.append([name for kind, name in members])
        lengths.append(len(flops))
        inversions.append(int(inverted))
        print(f"chain {index}: {len(flops)} flops, {len(members) - len(flops)} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'}, {flops[0]} to {flops[-1]}")
    if arguments.order:
        listed = read_order(arguments.order)
        if sorted(listed) != list(range(chains)):
            raise Failure(f"{arguments.order} lists chains {sorted(listed)}")
        for index in range(chains):
            if listed[index] != traced[index]:
                position = next((n for n, (a, b) in enumerate(zip(listed[index], traced[index])) if a != b),
                                min(len(listed[index]), len(traced[index])))
                raise Failure(f"chain {index} differs from {arguments.order} at position {position}: "
                              f"{(traced[index] + ['the end'])[position]} in the netlist, "
                              f"{(listed[index] + ['the end'])[position]} in the list")
        print(f"chain order as in {arguments.order}")
    scan_flops = [cell for cell, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    plain_flops = [cell for cell, master in netlist.masters.items() if PLAIN_FLOP.match(master)]
    print(f"scan flops {len(scan_flops)}, on chains {len(stitched)}, plain flip-flops {len(plain_flops)}")
    outside = sorted(set(scan_flops) - stitched)
    if outside:
        raise Failure(f"{len(outside)} scan flops are on no chain: {', '.join(outside[:4])}")

    # stimulus and bench
    length = max(lengths) + MARGIN
    cycles = length + max(lengths) + 4
    streams = [pattern(index, length) + [0] * (cycles - length) for index in range(chains)]
    with open(f"{folder}/stimulus.txt", "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(streams[index][cycle]) for index in reversed(range(chains))) + "\n")
    write_bench(netlist, arguments.top, folder, cycles, chains)

    # simulation
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_models.sh")
    run([script, f"{folder}/models"], 60, f"{folder}/models.log")
    models = [f"{folder}/models/sg13g2_udp.v", f"{folder}/models/sg13g2_stdcell.v"]
    for master in sorted(set(netlist.masters.values())):
        if master.startswith("RM_IHPSG13_"):
            models.append(f"{SRAM_MODELS}/{master}.v")
            models.append(f"{SRAM_MODELS}/{SRAM_CORES[master[:13]]}")
    models = list(dict.fromkeys(models))
    run(["iverilog", "-g2012", "-o", f"{folder}/bench.vvp", "-s", "scan_shift_bench",
         f"{folder}/bench.v", arguments.netlist] + models, 600, f"{folder}/iverilog.log")
    output = run(["vvp", "-n", f"{folder}/bench.vvp"], arguments.timeout, f"{folder}/vvp.log")

    # comparison with the stream delayed by each chain's length
    samples = {}
    for line in output.splitlines():
        match = re.fullmatch(r"shift (\d+) ([01xz]+)", line)
        if match and len(match.group(2)) == chains:
            samples[int(match.group(1))] = match.group(2)[::-1]
        elif line not in ("shift done", "") and "$finish called" not in line:
            raise Failure(f"unexpected simulator line: {line}")
    if "shift done" not in output or sorted(samples) != list(range(cycles)):
        raise Failure(f"the simulation ended after {len(samples)} of {cycles} cycles")
    failed = 0
    for index in range(chains):
        mismatches = []
        for cycle in range(lengths[index], cycles):
            wanted = str(streams[index][cycle - lengths[index]] ^ inversions[index])
            seen = samples[cycle][index]
            if seen != wanted:
                mismatches.append((cycle, seen, wanted))
        compared = cycles - lengths[index]
        if mismatches:
            failed += 1
            cycle, seen, wanted = mismatches[0]
            print(f"chain {index}: FAIL {len(mismatches)} of {compared} bits differ, "
                  f"first at cycle {cycle} ({seen} for {wanted})")
        else:
            print(f"chain {index}: {compared} bits shifted through {lengths[index]} flops")
    if failed:
        raise Failure(f"{failed} of {chains} chains do not shift")
    print(f"scan_shift: PASS, {chains} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{cycles} shift cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--order", help="chain order written by the scan stage")
    parser.add_argument("--top", default="icecap_l1b")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    try:
        check(arguments)
    except (Failure, OSError) as problem:
        print(f"scan_shift: FAIL on {arguments.netlist}: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
