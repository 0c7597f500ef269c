#!/usr/bin/env python3
"""Hold the clock figures of the timing models to the clock table."""

import argparse
import os
import re
import sys

from check_views_model import OPTIMISTIC, PESSIMISTIC, sdc_commands
from clock_table import read_report

CORNERS = (("SS", "slow"), ("FF", "fast"))

# Clock pins with the name of their clock in the clock report. The model's
# clock tree paths of each edge of the pin span every register clock pin that
# the clock reaches, whether or not the edge is active there, which the
# report's rows <clock>.every.<edge> measure alike.
TREES = {
    "core_clk": "core_clk",
    "rx_clk[0]": "rx_clk0",
    "rx_clk[1]": "rx_clk1",
    "rx_clk[2]": "rx_clk2",
    "rx_clk[3]": "rx_clk3",
    "tx_clk": "tx_clk",
}

# Clocks that leave the block, with their report rows by edge and the time
# of each edge in the model's clock arrivals
OUTPUTS = {"ctrl_clk_out": {"rise": ("ctrl_clk_out.pin", 0.0)}}
for group in range(4):
    OUTPUTS[f"tx_fwd_clk[{group}]"] = {"rise": (f"tx_clk.fwd{group}.rise", 0.0),
                                        "fall": (f"tx_clk.fwd{group}.fall", 500.0)}


def interpolate(axis, values, slew):
    # Read a table of the input slew at one slew, straight on past its ends
    if len(axis) == 1:
        return values[0]
    index = 1
    while index < len(axis) - 1 and axis[index] < slew:
        index += 1
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (slew - low) / (high - low)


def liberty_trees(path):
    # Every clock tree path of every pin in ps, by pin, min or max, and the
    # pin's edge, each as its slew axis and values
    text = open(path).read()
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        return None, f"{path} gives no time unit"
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    templates = {}
    for template in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variable = re.search(r"variable_1\s*:\s*(\w+)", template.group(2))
        index = re.search(r'index_1\s*\(\s*"([^"]+)"', template.group(2))
        if variable and index and variable.group(1) == "input_net_transition":
            templates[template.group(1)] = [float(value) * scale for value in index.group(1).split(",")]
    trees = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text)]
    for index, (start, pin) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        for group in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;", text[start:end]):
            body = text[start + group.end():end]
            following = body.find("timing_type")
            body = body if following < 0 else body[:following]
            head = text[start:start + group.start()]
            if not re.search(r"timing_sense\s*:\s*positive_unate", head[head.rfind("timing()"):]):
                return None, f"{path}: the {group.group(1)} clock tree path of {pin} is not positive unate"
            for edge, table, numbers in re.findall(r'cell_(rise|fall)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"', body):
                values = [float(value) * scale for value in numbers.split(",")]
                axis = [0.0] if table == "scalar" else templates.get(table)
                if axis is None or len(axis) != len(values):
                    return None, f"{path}: the {group.group(1)} clock tree path of {pin} has a table {table} of no slew axis"
                trees.setdefault(pin, {})[(group.group(1), edge)] = (axis, values)
    return trees, None


def cell_derates(path):
    # The mode's early and late cell derates, which the chip applies to the
    # block's instance and so to its clock tree paths
    found = {}
    for command in sdc_commands(path):
        words = command.split()
        kinds = {"-cell_delay", "-net_delay", "-cell_check"} & set(words)
        if words[:1] == ["set_timing_derate"] and "[" not in command and kinds <= {"-cell_delay"}:
            for side, flag in (("min", "-early"), ("max", "-late")):
                if flag in words:
                    found[side] = float(words[-1])
    return found


def clock_arrivals(path):
    # Arrivals at the clock output pins by pin, edge and min or max
    arrivals = {}
    for line in open(path):
        words = line.split()
        if len(words) == 6 and words[0] in OUTPUTS:
            try:
                values = [float(word) for word in words[2:]]
            except ValueError:
                continue
            arrivals[words[0]] = {("rise", "min"): values[0], ("rise", "max"): values[1],
                                  ("fall", "min"): values[2], ("fall", "max"): values[3]}
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--slow", required=True, help="the clock report of the slow corner")
    parser.add_argument("--fast", required=True, help="the clock report of the fast corner")
    parser.add_argument("--optimistic", type=float, default=OPTIMISTIC)
    parser.add_argument("--pessimistic", type=float, default=PESSIMISTIC)
    arguments = parser.parse_args()
    reports = {"slow": arguments.slow, "fast": arguments.fast}
    failed = 0

    def fail(text):
        nonlocal failed
        print(f"FAIL {text}", flush=True)
        failed += 1

    def compare(name, label, side, model, table, edge):
        # Late figures are optimistic when the model's is lower, early ones
        # when it is higher
        difference = model - table
        pessimism = difference if side == "max" else -difference
        print(f"{label:32} {edge:4} {side:4} {model:8.1f} {table:8.1f} {difference:7.1f}")
        if pessimism < -arguments.optimistic or pessimism > arguments.pessimistic:
            kind = "optimistic" if pessimism < 0 else "pessimistic"
            fail(f"cioa_{name}.lib {label} {side} is {model:.1f} ps at the {edge}, the clock table {table:.1f} ps: "
                 f"{difference:+.1f} ps, {abs(pessimism):.1f} ps {kind}")
        return abs(difference)

    for name, corner in CORNERS:
        _, rows, problems = read_report(reports[corner], corner)
        for problem in problems:
            fail(problem)
        if rows is None:
            continue
        library = os.path.join(arguments.views, f"cioa_{name}.lib")
        clocks = os.path.join(arguments.views, f"cioa_{name}_clocks.txt")
        if not os.path.isfile(library) or not os.path.isfile(clocks):
            fail(f"no model cioa_{name}.lib or no clock arrivals cioa_{name}_clocks.txt in {arguments.views}")
            continue
        trees, problem = liberty_trees(library)
        if problem:
            fail(problem)
            continue
        arrivals = clock_arrivals(clocks)
        derates = cell_derates(os.path.join(arguments.views, "cioa_func.sdc"))
        if set(derates) != {"min", "max"}:
            fail("cioa_func.sdc has no early and late cell derate for the clock tree paths")
            continue

        def table(row, index):
            if row not in rows or rows[row][index] is None:
                fail(f"the {corner} report has no figures in the row {row}")
                return None
            return rows[row][index]

        print(f"\nModel cioa_{name}.lib against the clock table at {name} (ps, model minus table), the clock tree "
              f"paths derated by {derates['min']:g} and {derates['max']:g}", flush=True)
        print(f"{'clock pin':32} {'edge':4} {'side':4} {'model':>8} {'table':>8} {'diff':>7}")
        worst = 0.0

        # Clock tree paths of each clock pin and edge, read at the driver's slew
        # at the pin, against the earliest and latest register clock pin at
        # that edge
        for pin, master in TREES.items():
            paths = trees.get(pin, {})
            wanted = {(side, edge) for side in ("min", "max") for edge in ("rise", "fall")}
            if set(paths) != wanted:
                fail(f"cioa_{name}.lib has not the min and max clock tree path of both edges at {pin}")
                continue
            for edge in ("rise", "fall"):
                for side, index in (("min", 1), ("max", 2)):
                    slew = table(f"{master}.slew.{edge}", index)
                    figure = table(f"{master}.every.{edge}", index)
                    if slew is None or figure is None:
                        continue
                    model = derates[side] * interpolate(*paths[(side, edge)], slew)
                    worst = max(worst, compare(name, f"{pin} clock tree path", side, model, figure, edge))

        # Clock arrivals at the output pins, each edge from its source edge
        for pin, edges in OUTPUTS.items():
            if pin not in arrivals:
                fail(f"cioa_{name}_clocks.txt has no arrivals at {pin}")
                continue
            for edge, (row, time) in edges.items():
                for side, index in (("min", 1), ("max", 2)):
                    figure = table(row, index)
                    if figure is not None:
                        worst = max(worst, compare(name, f"{pin} arrival", side,
                                                   arrivals[pin][(edge, side)] - time, figure, edge))
        print(f"largest difference at {name}: {worst:.1f} ps", flush=True)

    if failed:
        print(f"FAIL {failed} clock figures of the models disagree with the clock table or could not be read")
        return 1
    print(f"pass every clock figure of the models lies within {arguments.optimistic:g} ps on the optimistic "
          f"and {arguments.pessimistic:g} ps on the pessimistic side of the clock table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
