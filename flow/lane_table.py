#!/usr/bin/env python3
"""Merge the lane reports of the slow and fast corners into one table."""

import argparse
import re
import sys

GROUPS = range(4)
DIRECTIONS = ("rx", "tx")
EDGES = ("rise", "fall")
ROW = re.compile(r"^([0-3])\s+(rx|tx)\s+(rise|fall)\s+(-?\d+\.\d)\s+(\S+)\s+(-?\d+\.\d)\s+(\S+)$")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_report(path, corner):
    try:
        lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
    except OSError as error:
        fail(f"no lane report of the {corner} corner: {error}")
    if not lines or f"at the {corner} corner" not in lines[0]:
        fail(f"{path} is not a lane report of the {corner} corner")
    rows = {}
    for line in lines[2:]:
        match = ROW.match(line.strip())
        if not match:
            fail(f"{path}: cannot read the line '{line}'")
        group, direction, edge, setup, setup_pin, hold, hold_pin = match.groups()
        key = (int(group), direction, edge)
        if key in rows:
            fail(f"{path}: group {group} {direction} {edge} is given twice")
        rows[key] = (float(setup), setup_pin, float(hold), hold_pin)
    for key in [(group, direction, edge) for group in GROUPS for direction in DIRECTIONS for edge in EDGES]:
        if key not in rows:
            fail(f"{path}: no row for group {key[0]} {key[1]} {key[2]}")
    return lines[0], rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    slow_title, slow = read_report(arguments.slow, "slow")
    fast_title, fast = read_report(arguments.fast, "fast")

    lines = [
        f"Lane table of {arguments.stage}, layout of commit {arguments.commit[:7]}, "
        f"written by make -f flow/flow.mk flow-lane-table FLOW_STAGE={arguments.stage}",
        f"SS: {slow_title}",
        f"FF: {fast_title}",
        "Margins are in ps. An RX row times the group's rx_data pins to the flops that capture on its edge, "
        "a TX row the group's tx_data pins against that edge of its tx_fwd_clk.",
        "",
        f"{'group':<5} {'lane':<4} {'edge':<4} "
        f"{'setup SS':>9} {'pin':<13} {'hold SS':>9} {'pin':<13} "
        f"{'setup FF':>9} {'pin':<13} {'hold FF':>9} pin",
    ]
    worst = {}
    for group in GROUPS:
        for direction in DIRECTIONS:
            for edge in EDGES:
                key = (group, direction, edge)
                fields = []
                for corner, rows in (("SS", slow), ("FF", fast)):
                    setup, setup_pin, hold, hold_pin = rows[key]
                    fields.append(f"{setup:9.1f} {setup_pin:<13} {hold:9.1f} {hold_pin:<13}")
                    for check, value in (("setup", setup), ("hold", hold)):
                        label = (direction, check, corner)
                        if label not in worst or value < worst[label][0]:
                            worst[label] = (value, key)
                lines.append(f"{group:<5} {direction:<4} {edge:<4} " + " ".join(fields).rstrip())

    lines.append("")
    for direction in DIRECTIONS:
        for check in ("setup", "hold"):
            summary = []
            for corner in ("SS", "FF"):
                value, (group, _, edge) = worst[(direction, check, corner)]
                summary.append(f"{value:.1f} ps at {corner} (group {group}, {edge})")
            lines.append(f"Worst {direction.upper()} {check}: " + ", ".join(summary))

    text = "\n".join(lines) + "\n"
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
