#!/usr/bin/env python3
"""Lists paths from presetn into the write path of clk_core registers that it does not reset.

usage: scripts/presetn_paths.py NETLIST
"""
import re
import sys
from collections import deque

CORE_CLOCK = "core_clock"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
FLOP = re.compile(r"sg13g2_(s?df|dl)")
GATE = "sg13g2_slgcp_1"

# first stages of synchronizers, where a foreign signal may land
SYNC_FIRST_STAGE = re.compile(r"\.meta_q")

# The RATE copies are reset by presetn and read into the answer register. A presetn that
# falls there cancels the access, and the next answer reloads the register before the slave
# takes it, so a mixed answer is never seen.
ALLOWED = [(re.compile(r"^u_cfg\.rate_[abc]_reg$"), re.compile(r"^u_cfg\.ack_rdata"))]


def net_name(text):
    return re.sub(r"\s+", "", text.replace("\\", ""))


def read_netlist(path):
    cells = {}
    body = open(path).read()
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        kind, name, pins = match.groups()
        connections = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        cells[net_name(name)] = (kind, connections)
    return cells


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    cells = read_netlist(sys.argv[1])
    if not cells:
        print(f"presetn_paths: FAIL, no cells read from {sys.argv[1]}")
        sys.exit(1)

    driver = {}
    loads = {}
    for name, (kind, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    flops = {name for name, (kind, _) in cells.items() if FLOP.match(kind)}

    def is_logic(name):
        kind = cells[name][0]
        return name not in flops and kind != GATE

    def fanin(net):
        seen = {net}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            name = driver.get(current)
            if name is None or not is_logic(name):
                continue
            for pin, source in cells[name][1].items():
                if pin not in OUTPUT_PINS and source not in seen:
                    seen.add(source)
                    queue.append(source)
        return seen

    # registers reset by presetn, directly or through a register that it resets
    reset_cones = {name: fanin(cells[name][1]["RESET_B"]) for name in flops if "RESET_B" in cells[name][1]}
    reset_by_presetn = set()
    roots = {"presetn"}
    while True:
        found = {name for name, cone in reset_cones.items() if cone & roots}
        if found == reset_by_presetn:
            break
        reset_by_presetn = found
        roots = {"presetn"} | {cells[name][1]["Q"] for name in found}

    def on_core_clock(net):
        while net != CORE_CLOCK:
            name = driver.get(net)
            if name is None:
                return False
            kind, connections = cells[name]
            if kind == GATE or kind.startswith("sg13g2_buf") or kind.startswith("sg13g2_inv"):
                net = connections.get("CLK", connections.get("A"))
            else:
                return False
        return True

    def core_target(name):
        return name in flops and name not in reset_by_presetn and on_core_clock(cells[name][1]["CLK"])

    # clock gates of such registers
    gated = {}
    for name, (kind, connections) in cells.items():
        if kind == GATE and on_core_clock(connections["CLK"]):
            gated[name] = [load for load, pin in loads.get(connections["GCLK"], []) if pin == "CLK" and core_target(load)]

    # forward from every presetn-reset register and from presetn itself
    sources = {"presetn": "presetn"}
    sources.update({name: cells[name][1]["Q"] for name in sorted(reset_by_presetn)})
    paths = []
    for source, start in sources.items():
        previous = {start: None}
        queue = deque([start])
        while queue:
            net = queue.popleft()
            for name, pin in loads.get(net, []):
                kind, connections = cells[name]
                endpoint = None
                if name in flops and pin == "D" and core_target(name) and not SYNC_FIRST_STAGE.search(name):
                    endpoint = name
                elif kind == GATE and pin == "GATE" and gated.get(name):
                    endpoint = f"{name} (clocks {gated[name][0]} and {len(gated[name]) - 1} more)"
                if endpoint:
                    if any(s.search(source) and e.search(name) for s, e in ALLOWED):
                        continue
                    trail = []
                    step = net
                    while step is not None:
                        trail.append(step)
                        step = previous[step]
                    paths.append((source, endpoint, list(reversed(trail))))
                elif is_logic(name):
                    for out_pin, out_net in connections.items():
                        if out_pin in OUTPUT_PINS and out_net not in previous:
                            previous[out_net] = net
                            queue.append(out_net)

    print(f"presetn_paths: {len(reset_by_presetn)} registers reset by presetn, {len(gated)} clk_core clock gates")
    for source, endpoint, trail in paths:
        print(f"presetn_paths: {source} -> {endpoint} via {' '.join(trail[-4:])}")
    if paths:
        print(f"presetn_paths: FAIL, {len(paths)} paths from presetn to the write path of clk_core registers that it does not reset")
        sys.exit(1)
    print("presetn_paths: PASS, no path from presetn to the write path of clk_core registers that it does not reset")


if __name__ == "__main__":
    main()
