#!/usr/bin/env python3
"""Integration tables

Prints the lane window and clock tables of the integration guide, as
reStructuredText, from the lane table and clock table of a final layout
(flow-lane-table, flow-clock-report), and with --model the table of the
timing models' accuracy from the output of flow-check-model. Stops on any
row it cannot read.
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


MODEL_ROW = re.compile(r"^(AXI4 in|AXI4 out|AXI4-Lite in|AXI4-Lite out|RX data|TX data|scan in|scan out)\s+(\S+)\s+"
                       r"(setup|hold|early|late)\s+(rise|fall)\s+(rise|fall)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)( estimate)?$")


def model_rows(path):
    # Range of model less block of each port and corner, over its figures
    corner = None
    ports = {}
    order = []
    for line in open(path):
        line = line.rstrip("\n")
        heading = re.match(r"^Model cioa_(\w+)\.lib against the block at (\w+)", line)
        if heading:
            corner = heading.group(1)
            continue
        if corner is None or not line.startswith(("AXI4", "RX data", "TX data", "scan")):
            continue
        match = MODEL_ROW.match(line)
        if not match:
            sys.exit(f"FAIL unread model row in {path}: {line}")
        group, port, figure = match.group(1), match.group(2), match.group(3)
        if (group, port) not in ports:
            ports[(group, port)] = {"figures": set()}
            order.append((group, port))
        entry = ports[(group, port)]
        entry["figures"].add(figure)
        low, high, estimate = entry.get(corner, (None, None, False))
        value = float(match.group(8))
        entry[corner] = (value if low is None else min(low, value), value if high is None else max(high, value),
                         estimate or bool(match.group(9)))
    rows = []
    for key in order:
        entry = ports[key]
        cells = []
        for corner in ("SS", "FF"):
            if corner not in entry:
                sys.exit(f"FAIL {key[1]} has no figure at {corner} in {path}")
            low, high, estimate = entry[corner]
            cells.append(f"{low:.1f} to {high:.1f}" + (" (estimate)" if estimate else ""))
        rows.append([key[0], key[1], ", ".join(sorted(entry["figures"])), *cells])
    if not rows:
        sys.exit(f"FAIL no model rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes")
    parser.add_argument("--clocks")
    parser.add_argument("--model", help="the output of flow-check-model")
    arguments = parser.parse_args()
    if arguments.model:
        print(table(["Interface", "Port", "Figures", "SS (ps)", "FF (ps)"], model_rows(arguments.model)))
        return
    if not arguments.lanes or not arguments.clocks:
        sys.exit("FAIL give --lanes and --clocks, or --model")
    print(table(["Group", "Edge", "Setup, SS", "Hold, SS", "Setup, FF", "Hold, FF"], lane_rows(arguments.lanes)))
    print()
    print(table(["Clock and sinks", "Caps (insertion / skew)", "SS, ps (skew)", "FF, ps (skew)", "Result"],
                clock_rows(arguments.clocks)))


if __name__ == "__main__":
    main()
