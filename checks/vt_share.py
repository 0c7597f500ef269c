#!/usr/bin/env python3
# Threshold flavor share of a netlist's cells
#
# Counts the kit cells of a Verilog netlist by threshold flavor (the master's
# suffix _L, _R or _SL) and fails when SLVT cells exceed the specification's
# share of 32%. Fill, decap and tap cells are not counted.

import argparse
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(SL|L|R)\s+\\?\S+\s*\(")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description="Threshold flavor share of a netlist's cells")
    parser.add_argument("netlist")
    args = parser.parse_args()

    counts = {"L": 0, "R": 0, "SL": 0}
    try:
        handle = open(args.netlist)
    except OSError as error:
        sys.exit(f"FAIL cannot read {args.netlist}: {error}")
    with handle:
        for line in handle:
            match = CELL.match(line)
            if not match or match.group(1).startswith(PHYSICAL):
                continue
            counts[match.group(2)] += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL {args.netlist}: no kit cell found")
    share = 100.0 * counts["SL"] / total
    print(f"{args.netlist}: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}")
    if share > LIMIT_PCT:
        print(f"FAIL SLVT share {share:.1f}% (at most {LIMIT_PCT:g}%)")
        sys.exit(1)
    print(f"pass SLVT share {share:.1f}% (at most {LIMIT_PCT:g}%)")


if __name__ == "__main__":
    main()
