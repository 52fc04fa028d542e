#!/usr/bin/env python3
import argparse
import re
import sys


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit("liberty_view: unbalanced braces")


def groups(text, name):
    return [(match.start(), group_end(text, match.start()))
            for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % re.escape(name), text)]


def pin_group(text, pin):
    found = [span for span in groups(text, "pin") if text.startswith('pin("%s")' % pin, span[0])]
    if len(found) != 1:
        sys.exit(f"liberty_view: {len(found)} groups of pin {pin}, one expected")
    return found[0]


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]+)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def table(arc, name):
    found = groups(arc, name)
    if len(found) != 1:
        sys.exit(f"liberty_view: {len(found)} {name} tables in an ro_clk arc, one expected")
    return arc[slice(*found[0])].strip()


parser = argparse.ArgumentParser()
parser.add_argument("model")
parser.add_argument("view")
parser.add_argument("--header", required=True)
args = parser.parse_args()
text = open(args.model).read()

# The model relates the forwarded clock ro_clk to itself, which no chip-level timer can trace.
# Its two arcs become one combinational arc from the readout clock that launches ro_data, with
# the rise of the rising-edge arc and the fall of the falling-edge arc.
source = attribute(text[slice(*pin_group(text, "ro_data[0]"))], "related_pin")
if source not in ("clk_rd640", "clk_rd320"):
    sys.exit(f"liberty_view: ro_data[0] is related to {source}, not to a readout clock")
start, end = pin_group(text, "ro_clk")
pin = text[start:end]
arcs = {}
for arc_start, arc_end in groups(pin, "timing"):
    arc = pin[arc_start:arc_end]
    arcs[(attribute(arc, "related_pin"), attribute(arc, "timing_type"))] = arc
if sorted(arcs) != [("ro_clk", "falling_edge"), ("ro_clk", "rising_edge")]:
    sys.exit(f"liberty_view: unexpected ro_clk arcs {sorted(arcs)}")
rising = arcs[("ro_clk", "rising_edge")]
falling = arcs[("ro_clk", "falling_edge")]
tables = [table(rising, "cell_rise"), table(rising, "rise_transition"),
          table(falling, "cell_fall"), table(falling, "fall_transition")]

indent = " " * 8
arc = "timing() {\n"
arc += f'{indent}related_pin : "{source}";\n'
arc += f"{indent}timing_sense : positive_unate;\n"
arc += f"{indent}timing_type : combinational;\n"
arc += "".join(f"{indent}{part}\n" for part in tables)
arc += " " * 6 + "}"
first = pin.index("timing()")
last = max(span[1] for span in groups(pin, "timing"))
text = text[:start] + pin[:first] + arc + pin[last:] + text[end:]
if re.search(r'related_pin\s*:\s*"ro_clk"', text):
    sys.exit("liberty_view: an arc related to ro_clk is left")

with open(args.view, "w") as out:
    out.write(f"/* {args.header} */\n")
    out.write(text)
