#!/usr/bin/env python3
"""Work list of the speed grade: every endpoint under THRESHOLD ns of setup slack on a routed
database read at release 2.0's clk_core (BASE, from scripts/work_list.tcl), by class, with its
slack when the same database is read at the grade's clk_core (GRADE). Usage:
work_list.py BASE.tsv GRADE.tsv [THRESHOLD], or work_list.py --one GRADE.tsv for the classes of one
database (endpoints under 2 ns as scripts/work_list.tcl lists them)"""
import re
import sys

CLASSES = ["queue-head select", "bank reads", "table read", "FIFO read", "hub logic", "port paths",
           "crossings", "scan"]


def read(path):
    rows = {}
    with open(path) as report:
        header = report.readline()
        if not header.startswith("# "):
            sys.exit(f"work_list: FAIL, {path} has no heading")
        mode = header.split()[1]
        end = None
        for number, line in enumerate(report, 2):
            if line.startswith("# end "):
                end = int(line.split()[2])
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"work_list: FAIL, {path}:{number} is not an endpoint line")
            slack, end, start, start_clock, end_clock = fields
            rows[end] = (float(slack), start, start_clock, end_clock)
    if end is None or end != len(rows):
        sys.exit(f"work_list: FAIL, {path} is not complete")
    return mode, rows


def class_of(mode, end, start, start_clock, end_clock):
    if mode == "scan_shift":
        return "scan"
    if "/" not in end or "/" not in start:
        return "port paths"
    if start_clock != end_clock:
        return "crossings"
    if re.match(r"g_slice\[\d+\]\.u_slice\.u_sram\.u_macro/", start):
        return "bank reads"
    if start.startswith("u_table.u_sram.u_macro/"):
        return "table read"
    if start.startswith("u_fifo.u_sram.u_macro/"):
        return "FIFO read"
    if re.match(r"u_trig\.head(_[a-z]+)?\[\d+\]_reg", end):
        return "queue-head select"
    return "hub logic"


def one_database(path, threshold):
    mode, rows = read(path)
    table = {name: [] for name in CLASSES}
    for end, (slack, start, start_clock, end_clock) in rows.items():
        table[class_of(mode, end, start, start_clock, end_clock)].append((slack, end, start))
    print(f"classes {mode}: worst endpoint of each class, and endpoints under {threshold} ns")
    print(f"  {'class':<18} {'under':>5} {'worst':>7}  worst endpoint <- startpoint")
    for name in CLASSES:
        rows = sorted(table[name])
        if not rows:
            print(f"  {name:<18} {0:>5} {'-':>7}")
            continue
        slack, end, start = rows[0]
        under = sum(1 for row in rows if row[0] < threshold)
        print(f"  {name:<18} {under:>5} {slack:>7.3f}  {end} <- {start}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--one":
        one_database(sys.argv[2], 0.9)
        return
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    base_mode, base = read(sys.argv[1])
    grade_mode, grade = read(sys.argv[2])
    if base_mode != grade_mode:
        sys.exit(f"work_list: FAIL, modes differ ({base_mode}, {grade_mode})")
    threshold = float(sys.argv[3]) if len(sys.argv) == 4 else 0.9
    table = {name: [] for name in CLASSES}
    for end, (slack, start, start_clock, end_clock) in base.items():
        if slack >= threshold:
            continue
        if end not in grade:
            sys.exit(f"work_list: FAIL, {end} is under {threshold} ns at the release's period and "
                     "missing at the grade's")
        table[class_of(base_mode, end, start, start_clock, end_clock)].append(
            (grade[end][0], slack, end, start))
    print(f"work list {base_mode}: endpoints under {threshold} ns at 8.316 ns, with their slack at 7.56 ns")
    print(f"  {'class':<18} {'count':>5} {'worst_8.316':>11} {'worst_7.56':>10} {'miss_7.56':>9}  worst endpoint <- startpoint")
    for name in CLASSES:
        rows = sorted(table[name])
        if not rows:
            print(f"  {name:<18} {0:>5} {'-':>11} {'-':>10} {0:>9}")
            continue
        worst_grade, _, end, start = rows[0]
        worst_base = min(row[1] for row in rows)
        misses = sum(1 for row in rows if row[0] < 0)
        print(f"  {name:<18} {len(rows):>5} {worst_base:>11.3f} {worst_grade:>10.3f} {misses:>9}  {end} <- {start}")


if __name__ == "__main__":
    main()
