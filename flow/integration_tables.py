#!/usr/bin/env python3
"""Integration tables

Prints the lane window and clock tables of the integration guide, as
reStructuredText, from the lane table and clock table of a final layout
(flow-lane-table, flow-clock-report). Stops on any row it cannot read.
"""

import argparse
import re
import sys


def is_number(token):
    return re.fullmatch(r"-?[0-9]+(\.[0-9]+)?", token) is not None


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def lane_rows(path):
    rows = []
    started = False
    for line in open(path):
        fields = line.split()
        if fields[:3] == ["group", "lane", "edge"]:
            started = True
            continue
        if not started or not fields:
            continue
        if fields[0].startswith("Worst"):
            break
        if len(fields) != 11 or fields[1] not in ("rx", "tx") or fields[2] not in ("rise", "fall"):
            sys.exit(f"FAIL unread lane row in {path}: {line.rstrip()}")
        group, lane, edge = fields[:3]
        margins = [fields[3], fields[5], fields[7], fields[9]]
        if not all(is_number(value) for value in margins):
            sys.exit(f"FAIL unread margin in {path}: {line.rstrip()}")
        rows.append([f"{lane.upper()} {group}", edge, *margins])
    if len(rows) != 16:
        sys.exit(f"FAIL {path} holds {len(rows)} lane rows, not 16")
    return rows


def clock_rows(path):
    rows = []
    started = False
    for line in open(path):
        fields = line.split()
        if fields[:3] == ["clock", "and", "sinks"]:
            started = True
            continue
        if not started or not fields:
            continue
        if fields[0] in ("FAIL", "pass") or re.match(r"[0-9]+ of [0-9]+", line):
            break
        result = fields[-1]
        if result not in ("info", "pass", "FAIL"):
            sys.exit(f"FAIL unread clock row in {path}: {line.rstrip()}")
        # The name stands apart from the figures by two spaces or more; a
        # name may end in a number (the TX groups)
        name = re.split(r"\s{2,}", line.strip())[0]
        numbers = line.strip()[len(name):].split()[:-1]
        if not all(is_number(token) for token in numbers):
            sys.exit(f"FAIL unread clock row in {path}: {line.rstrip()}")
        if len(numbers) == 3:
            rows.append([name, "none", f"skew {numbers[1]}", f"skew {numbers[2]}", result])
            continue
        if len(numbers) < 7 or len(numbers) > 9 or not name:
            sys.exit(f"FAIL unread clock row in {path}: {line.rstrip()}")
        caps = numbers[1:-6]
        slow = numbers[-6:-3]
        fast = numbers[-3:]
        rows.append([name, " / ".join(caps) if caps else "none",
                     f"{slow[0]} to {slow[1]} ({slow[2]})", f"{fast[0]} to {fast[1]} ({fast[2]})", result])
    if not rows:
        sys.exit(f"FAIL no clock rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--clocks", required=True)
    arguments = parser.parse_args()
    print(table(["Group", "Edge", "Setup, SS", "Hold, SS", "Setup, FF", "Hold, FF"], lane_rows(arguments.lanes)))
    print()
    print(table(["Clock and sinks", "Caps (insertion / skew)", "SS, ps (skew)", "FF, ps (skew)", "Result"],
                clock_rows(arguments.clocks)))


if __name__ == "__main__":
    main()
