#!/usr/bin/env python3
import argparse
import os
import re
import sys

# delivered releases: name, view folder, cell
RELEASES = [
    ("2.2", "views", "icecap_l1b"),
    ("3.1", "views/icecap_l1b6", "icecap_l1b6"),
    ("4.1", "views/icecap_l1b_132", "icecap_l1b"),
]

CLOCKS = ["clk_core", "clk_rd640", "clk_rd320", "pclk"]
CORNERS = ["slow", "fast"]
MODES = ["func_640", "func_320"]

OUTPUT = "doc/insertion_delay.rst"

GROUP_START = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*([^;]+?)\s*;\s*$")
VALUES = re.compile(r'^\s*values\s*\(\s*"([-+0-9.eE]+)"\s*\)\s*;\s*$')
CLOSE = re.compile(r"^\s*\}\s*$")


class ViewError(Exception):
    pass


def read_tree_paths(path, cell):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: no such view")

    with open(path) as handle:
        lines = handle.read().splitlines()

    found = {}
    depth = 0
    cell_depth = None
    pin = None
    pin_depth = None
    timing = None
    table = None

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        start = GROUP_START.match(line)

        # clock-tree timing groups are read strictly
        if timing is not None:
            if start and start.group(1) in ("cell_rise", "cell_fall") and table is None:
                table = start.group(1)
                depth += 1
                continue
            if table is not None and VALUES.match(line):
                if table == "cell_rise":
                    timing["rise"] = float(VALUES.match(line).group(1))
                continue
            if CLOSE.match(line):
                depth -= 1
                if table is not None:
                    table = None
                    continue
                if timing.get("type") in ("min_clock_tree_path", "max_clock_tree_path"):
                    if "rise" not in timing:
                        raise ViewError(f"{where}: {pin} {timing['type']} has no cell_rise value")
                    key = (pin, timing["type"])
                    if key in found:
                        raise ViewError(f"{where}: second {timing['type']} on pin {pin}")
                    found[key] = timing["rise"]
                timing = None
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and table is None and attribute.group(1) in ("timing_sense", "timing_type", "related_pin"):
                timing[attribute.group(1).replace("timing_", "")] = attribute.group(2).strip('"')
                continue
            raise ViewError(f"{where}: line not understood in a timing group of pin {pin}: {line.strip()}")

        if start:
            depth += 1
            kind, name = start.group(1), start.group(2)
            if kind == "cell" and name == cell:
                cell_depth = depth
            elif kind == "pin" and cell_depth is not None and name in CLOCKS:
                pin = name
                pin_depth = depth
            elif kind == "timing" and pin is not None and depth == pin_depth + 1:
                timing = {}
            continue

        depth += line.count("{") - line.count("}")
        if pin is not None and depth < pin_depth:
            pin = None
        if cell_depth is not None and depth < cell_depth:
            cell_depth = None

    if depth != 0:
        raise ViewError(f"{path}: braces do not balance")

    figures = {}
    for clock in CLOCKS:
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if (clock, kind) not in found:
                raise ViewError(f"{path}: pin {clock} of cell {cell} has no {kind}")
        figures[clock] = (found[(clock, "min_clock_tree_path")], found[(clock, "max_clock_tree_path")])
    return figures


def span(figures):
    return f"{figures[0]:.3f} to {figures[1]:.3f}"


def main():
    parser = argparse.ArgumentParser(description="insertion-delay table of the integration notes from the Liberty views")
    parser.add_argument("--root", default=".", help="project root that holds the view folders")
    parser.add_argument("--output", default=OUTPUT)
    arguments = parser.parse_args()

    delays = {}
    try:
        for release, folder, cell in RELEASES:
            for mode in MODES:
                for corner in CORNERS:
                    path = os.path.join(arguments.root, folder, f"{cell}_{mode}_{corner}.lib")
                    delays[(release, mode, corner)] = read_tree_paths(path, cell)
    except ViewError as error:
        print(f"integration_tables: {error}", file=sys.stderr)
        return 1

    names = [release for release, _, _ in RELEASES]
    sources = ", ".join(f"{folder}/" for _, folder, _ in RELEASES)
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            per_mode = {mode: [span(delays[(release, mode, corner)][clock]) for release in names] for mode in MODES}

            # one row where both functional modes agree
            if per_mode[MODES[0]] == per_mode[MODES[1]]:
                rows.append([f"``{clock}``", corner, "both", *per_mode[MODES[0]]])
            else:
                for mode in MODES:
                    rows.append([f"``{clock}``", corner, mode, *per_mode[mode]])

    header = ["Clock", "Corner", "Mode"] + [f"Release {release}" for release in names]
    text = [
        f".. Generated by scripts/integration_tables.py from the Liberty views in {sources}",
        "   Do not edit; run the script again.",
        "",
        ".. list-table:: Clock insertion delay from each clock pin to the registers (ns), earliest to latest sink, rising edge",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    text.append("")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"integration_tables: {len(rows)} rows of {len(names)} releases written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
