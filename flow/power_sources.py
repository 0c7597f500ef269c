#!/usr/bin/env python3
# Supply landing points for sign-off's drop analysis
#
# Prints the power.sources lists of signoff/cioa.toml from a routed DEF. The
# chiplet's grid lands on the block where its M9 straps cross its own M8
# straps of the same net, at every M9 strap and every second M8 strap, which
# is the bump pitch of 43.2 um up the core.

import re
import sys


def straps(path):
    units = None
    net = None
    found = {"VDD": {"M8": set(), "M9": set()}, "VSS": {"M8": set(), "M9": set()}}
    inside = False
    stripe = re.compile(r"(?:ROUTED|NEW)\s+(M[89])\s+\d+\s+\+ SHAPE STRIPE\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            if net not in found:
                continue
            for match in stripe.finditer(line):
                layer, x, y = match.group(1), int(match.group(2)), int(match.group(3))
                found[net][layer].add(x if layer == "M9" else y)
    if units is None:
        sys.exit(f"FAIL {path}: no UNITS line")
    for net, layers in found.items():
        for layer, values in layers.items():
            if not values:
                sys.exit(f"FAIL {path}: no {layer} stripe of {net}")
    return units, found


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: power_sources.py ROUTED.def")
    units, found = straps(sys.argv[1])
    for net in ("VDD", "VSS"):
        columns = sorted(found[net]["M9"])
        rows = sorted(found[net]["M8"])[1::2]
        points = [f'["M9", {x / units:g}, {y / units:g}]' for x in columns for y in rows]
        print(f"sources.{net} = [")
        for index in range(0, len(points), 3):
            print("  " + ", ".join(points[index:index + 3]) + ",")
        print("]")


if __name__ == "__main__":
    main()
