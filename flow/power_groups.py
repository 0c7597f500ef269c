#!/usr/bin/env python3
"""Power at the workload by group of cells and by unit, from the table of
instance power that the sign-off's power check writes (power/instances.tsv
in its output folder): internal, switching and leakage power of each cell,
at the corner and on the run that the check names."""
import argparse
import collections
import re
import sys

CLOCK = re.compile(r"(clkbuf|clkload|clknet|ctrl_gate_clock|tx_launch_)")
REPAIR = re.compile(r"(rebuffer|split|remap|clone|wire|max_cap|max_length|load_slew|fanout|input|output|port_buffer|eco_)\d")


def group(name, cell):
    if cell.startswith("fakeregfile"):
        return "register files"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK.match(name):
        return "clock buffers"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers and latches"
    if name.startswith("hold"):
        return "hold cells"
    if REPAIR.match(name):
        return "other repair cells"
    if cell.startswith(("FILL", "DECAP", "TAPCELL")):
        return "fill, decap and taps"
    return "logic"


def unit(name):
    name = name.replace("\\", "")
    match = re.match(r"(u_core\.u_[a-z_]+|u_[a-z_]+?\d*)[.\[]", name)
    return match.group(1) if match else "(top level and repair)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--units", type=int, default=12, help="units to list")
    args = parser.parse_args()
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    rows = 0
    with open(args.table) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL {args.table}: unknown header {header}")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"FAIL {args.table}: unparsed line {line!r}")
            name, cell = fields[:2]
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                sys.exit(f"FAIL {args.table}: unparsed line {line!r}")
            for table, key in ((totals, group(name, cell)), (units, unit(name))):
                entry = table[key]
                entry[0] += 1
                for index, value in enumerate(values):
                    entry[index + 1] += value
            rows += 1
    if rows == 0:
        sys.exit(f"FAIL {args.table}: no cells")
    total = sum(entry[4] for entry in totals.values())
    print(f"Cell power from {args.table}: {rows} cells, {total:.2f} mW in all")
    heading = f"{'':28s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s} {'share':>6s}"
    print(heading)
    for key, entry in sorted(totals.items(), key=lambda item: -item[1][4]):
        print(f"{key:28s} {entry[0]:7d} {entry[1]:9.2f} {entry[2]:9.2f} {entry[3]:8.3f} {entry[4]:9.2f} {100 * entry[4] / total:5.1f}%")
    print()
    print(heading.replace(" " * 28, f"{'unit':28s}", 1))
    for key, entry in sorted(units.items(), key=lambda item: -item[1][4])[: args.units]:
        print(f"{key:28s} {entry[0]:7d} {entry[1]:9.2f} {entry[2]:9.2f} {entry[3]:8.3f} {entry[4]:9.2f} {100 * entry[4] / total:5.1f}%")


if __name__ == "__main__":
    main()
