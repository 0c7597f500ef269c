#!/usr/bin/env python3
"""Merge the clock reports of the slow and fast corners into one table against the caps."""

import argparse
import re
import sys

GROUPS = range(4)
EDGES = ("rise", "fall")
ROW = re.compile(r"^(\S+)\s+(\d+)\s+(?:(-?\d+\.\d)\s+(-?\d+\.\d)\s+(-?\d+\.\d)|none\s+none\s+none)$")
DEFINITION = "insertion from the clock pins"
PINS = ("core_clk", "rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "tx_clk")

# Caps in ps from the clock tree targets of the layout guide and the clock
# notes of the integration guide. ctrl_clk_out is held to the ctrl_clk cap,
# since the AXI4-Lite master takes its clock from that pin.
CORE_INSERTION = 350.0
CORE_SKEW = 80.0
CTRL_INSERTION = 420.0
RX_INSERTION = 120.0
RX_CAPTURE_SKEW = 20.0
RX_CAPTURE_FLOPS = 64
TX_INSERTION = 150.0
TX_PINS = 32
TX_LAUNCH_FLOPS = 66


def read_report(path, corner):
    try:
        lines = [line for line in open(path).read().splitlines() if line.strip() and not line.startswith("#")]
    except OSError as error:
        return None, None, [f"no clock report of the {corner} corner: {error}"]
    if not lines or f"at the {corner} corner" not in lines[0]:
        return None, None, [f"{path} is not a clock report of the {corner} corner"]
    if not lines[0].endswith(DEFINITION):
        return None, None, [f"{path} does not count its insertion from the clock pins"]
    rows = {}
    problems = []
    for line in lines[2:]:
        match = ROW.match(line.strip())
        if not match:
            problems.append(f"{path}: cannot read the line '{line}'")
            continue
        name, count, *figures = match.groups()
        if name in rows:
            problems.append(f"{path}: the row {name} is given twice")
        rows[name] = (int(count), *(None if figure is None else float(figure) for figure in figures))
    return lines[0], rows, problems


class Row:
    """One line of the table: figures of both corners and the caps they are held to."""

    def __init__(self, label, insertion_cap=None, skew_cap=None, sinks=None):
        self.label = label
        self.insertion_cap = insertion_cap
        self.skew_cap = skew_cap
        self.sinks = sinks
        self.count = {}
        self.early = {}
        self.late = {}
        self.skew = {}
        self.problems = []

    def measure(self, corner, count, early, late, skew=None):
        self.count[corner] = count
        self.early[corner] = early
        self.late[corner] = late
        self.skew[corner] = late - early if skew is None else skew

    def judge(self):
        for corner in ("SS", "FF"):
            if corner not in self.count:
                self.problems.append(f"not measured at {corner}")
                continue
            if self.insertion_cap is not None and self.late[corner] > self.insertion_cap:
                self.problems.append(f"insertion {self.late[corner]:.1f} ps at {corner} over {self.insertion_cap:g} ps")
            if self.skew_cap is not None and self.skew[corner] > self.skew_cap:
                self.problems.append(f"skew {self.skew[corner]:.1f} ps at {corner} over {self.skew_cap:g} ps")
        if len(set(self.count.values())) > 1:
            self.problems.append(f"SS counts {self.count['SS']} sinks and FF {self.count['FF']}")
        for corner, count in self.count.items():
            if self.sinks is not None and count != self.sinks:
                self.problems.append(f"{count} of {self.sinks} sinks at {corner}")

    def status(self):
        if self.problems:
            return "FAIL"
        return "pass" if self.insertion_cap is not None or self.skew_cap is not None else "info"

    def line(self):
        caps = f"{'' if self.insertion_cap is None else f'{self.insertion_cap:g}':>5} {'' if self.skew_cap is None else f'{self.skew_cap:g}':>5}"
        figures = []
        for corner in ("SS", "FF"):
            if corner in self.count:
                early = "" if self.early[corner] is None else f"{self.early[corner]:.1f}"
                late = "" if self.late[corner] is None else f"{self.late[corner]:.1f}"
                figures.append(f"{early:>7} {late:>7} {self.skew[corner]:>6.1f}")
            else:
                figures.append(f"{'':>7} {'':>7} {'':>6}")
        count = min(self.count.values()) if self.count else 0
        return f"{self.label:<40} {count:>6} {caps}  {'  '.join(figures)}  {self.status()}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read both corners, and stop on any line or row that cannot be read
    titles = {}
    reports = {}
    problems = []
    for corner, path, name in (("SS", arguments.slow, "slow"), ("FF", arguments.fast, "fast")):
        titles[corner], reports[corner], found = read_report(path, name)
        problems += found
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    def figures(corner, name):
        if name not in reports[corner]:
            problems.append(f"no row {name} in the {corner} report")
            return None
        count, early, late, skew_early = reports[corner][name]
        if count == 0 or early is None:
            problems.append(f"{name}: nothing measured at {corner} ({count} sinks)")
            return None
        return count, early, late, skew_early

    rows = []

    def simple(label, name, insertion_cap=None, skew_cap=None, sinks=None):
        row = Row(label, insertion_cap, skew_cap, sinks)
        for corner in ("SS", "FF"):
            found = figures(corner, name)
            if found:
                count, early, late, skew_early = found
                row.measure(corner, count, early, late, late - skew_early)
        rows.append(row)

    # The driver's delay at each clock pin, taken off every row below
    for pin in PINS:
        simple(f"{pin} pin, the driver's delay", f"{pin}.driver")

    # Every register clock pin that each clock pin reaches, at both of its
    # edges whether or not the edge is active there, as the timing models
    # count their clock tree paths
    for pin in PINS:
        for edge in EDGES:
            simple(f"{pin} every register clock pin, {edge}", f"{pin}.every.{edge}")

    # Registers and pins of each clock
    simple("core_clk registers and register files", "core_clk.registers", CORE_INSERTION, CORE_SKEW)
    simple("core_clk at the ctrl_clk gate", "core_clk.gate")
    simple("ctrl_clk registers, from the core_clk pin", "ctrl_clk.registers", CTRL_INSERTION)
    simple("ctrl_clk_out pin, from the core_clk pin", "ctrl_clk_out.pin", CTRL_INSERTION)
    for group in GROUPS:
        simple(f"rx_clk{group} every sink", f"rx_clk{group}.sinks", RX_INSERTION)
        simple(f"rx_clk{group} capture flops", f"rx_clk{group}.capture", RX_INSERTION, RX_CAPTURE_SKEW, RX_CAPTURE_FLOPS)
    simple("tx_clk registers", "tx_clk.registers")
    for group in GROUPS:
        simple(f"tx_clk launch flops of group {group}", f"tx_clk.launch{group}", sinks=TX_LAUNCH_FLOPS)

    # tx_clk to the pins of each group over both edges, and each bit's
    # distance from its forwarded edge: the late bit against the early clock
    # and the late clock against the early bit
    for group in GROUPS:
        data = Row(f"tx_clk to the tx_data pins of group {group}", TX_INSERTION, sinks=TX_PINS)
        clock = Row(f"tx_clk to tx_fwd_clk{group}", TX_INSERTION)
        # Shown, not judged: it takes no credit for the clock path that bit and
        # edge share, which the lane table (flow-lane-table) gives as sign-off does
        window = Row(f"group {group} bits to their forwarded edge", sinks=TX_PINS)
        for corner in ("SS", "FF"):
            measured = []
            for edge in EDGES:
                bits = figures(corner, f"tx_clk.data{group}.{edge}")
                edge_clock = figures(corner, f"tx_clk.fwd{group}.{edge}")
                if bits and edge_clock:
                    measured.append((bits, edge_clock))
            if len(measured) != len(EDGES):
                continue
            counts = {bits[0] for bits, _ in measured}
            late = max(bits[2] for bits, _ in measured)
            data.measure(corner, min(counts), min(bits[1] for bits, _ in measured), late,
                         late - min(bits[3] for bits, _ in measured))
            late = max(edge[2] for _, edge in measured)
            clock.measure(corner, 1, min(edge[1] for _, edge in measured), late,
                          late - min(edge[3] for _, edge in measured))
            distance = max(max(bits[2] - edge[3], edge[2] - bits[3]) for bits, edge in measured)
            window.measure(corner, min(counts), None, None, distance)
        rows += [data, clock, window]

    for row in rows:
        row.judge()
    run = f" of run {arguments.run}" if arguments.run else ""
    lines = [
        f"Clock table of {arguments.stage}{run}, made by make -f flow/flow.mk flow-clock-report FLOW_STAGE={arguments.stage}"
        + (f" FLOW_CLOCK_RUN={arguments.run}" if arguments.run else "") + f" with the scripts of commit {arguments.commit}",
        f"SS: {titles['SS']}",
        f"FF: {titles['FF']}",
        "Insertion counts from the arrival at the clock pin itself, at the sink's edge, corner and derate, each",
        "register at its active edge, with 5% OCV. ctrl_clk and ctrl_clk_out count from the core_clk pin and",
        "tx_fwd_clk from the tx_clk pin. The driving cell of the constraints stays on each clock port and sets",
        "the pin's slew, and its delay, given in the pin rows, is left out. Arrivals are in ps.",
        "No row credits the clock path that its sinks share, the pin's own early and late arrivals included.",
        "Skew is the latest arrival less the earliest, both counted from the pin's late arrival at the sink's",
        "edge. A TX group's window row gives the farthest that a bit can lie from its forwarded edge at the",
        "pins, late bit against early clock or late clock against early bit, counted alike. The lane table",
        "judges the 60 ps window.",
        "",
        f"{'':<40} {'':>6} {'caps':^11}  {'SS':^22}  {'FF':^22}",
        f"{'clock and sinks':<40} {'sinks':>6} {'ins':>5} {'skew':>5}  "
        f"{'early':>7} {'late':>7} {'skew':>6}  {'early':>7} {'late':>7} {'skew':>6}  result",
    ]
    lines += [row.line() for row in rows]
    lines.append("")
    failed = [row for row in rows if row.problems]
    for row in failed:
        lines.append(f"FAIL {row.label}: {', '.join(row.problems)}")
    for problem in problems:
        lines.append(f"FAIL {problem}")
    capped = [row for row in rows if row.status() != "info"]
    if failed or problems:
        lines.append(f"{len(failed)} of {len(capped)} capped rows miss, {len(problems)} figures not measured")
    else:
        lines.append(f"Every one of {len(capped)} capped rows meets its cap")

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed or problems else 0


if __name__ == "__main__":
    sys.exit(main())
