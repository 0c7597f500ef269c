#!/usr/bin/env python3
"""Hold cells by the pins that they pad: kind of pin, unit, cells in the
chain, and the corner at which each pin's hold is tightest.

Reads the reports of flow/hold_cells.tcl, one per corner and mode."""
import argparse
import collections
import re
import sys


def unit(name):
    name = name.replace("\\", "")
    match = re.match(r"(u_core\.u_[a-z_]+|u_[a-z_]+?)(\d*)[.\[/]", name)
    return match.group(1) if match else "top"


def kind(name, master):
    pin = name.rsplit("/", 1)[-1]
    if master == "port":
        return "output port"
    if master.startswith("fakeregfile"):
        return "register file input"
    if master.startswith(("SDF", "DFF")):
        return "scan input (chain step)" if pin == "SI" else "register data input"
    return "inside a path (" + re.sub(r"_ASAP7.*", "", master) + ")"


def read(path):
    rows = {}
    header = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                header = line.strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"FAIL {path}: unparsed line {line!r}")
            name, master, chain, slack = fields
            rows[name] = (master, int(chain), None if slack == "none" else float(slack))
    if header is None:
        sys.exit(f"FAIL {path}: no header")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LABEL=FILE, one per corner and mode")
    args = parser.parse_args()
    tables = {}
    for entry in args.reports:
        label, _, path = entry.partition("=")
        if not path:
            sys.exit(f"FAIL {entry}: give LABEL=FILE")
        tables[label] = read(path)
    labels = list(tables)
    names = set().union(*(set(t) for t in tables.values()))
    if not names:
        sys.exit("FAIL no padded pins in the reports")
    for label, table in tables.items():
        missing = names - set(table)
        if missing:
            sys.exit(f"FAIL {label} lacks {len(missing)} pins, such as {sorted(missing)[0]}")
    groups = collections.defaultdict(lambda: [0, 0, collections.Counter()])
    units = collections.defaultdict(lambda: [0, 0])
    for name in names:
        master, chain, _ = tables[labels[0]][name]
        slacks = {label: tables[label][name][2] for label in labels}
        timed = {label: value for label, value in slacks.items() if value is not None}
        tight = min(timed, key=timed.get) if timed else "no check at the pin"
        group = groups[kind(name, master)]
        group[0] += 1
        group[1] += chain
        group[2][tight] += 1
        units[(kind(name, master), unit(name))][0] += 1
        units[(kind(name, master), unit(name))][1] += chain
    print("Hold cells by the pins that they pad (cells counted along each chain into the pin;")
    print("a cell that feeds several pins counts for each). Tightest: the corner and mode of the")
    print("smallest hold slack at the pin, of " + ", ".join(labels) + ".")
    print(f"{'pin':40s} {'pins':>6s} {'cells':>6s}  tightest")
    for key, (count, chain, tight) in sorted(groups.items(), key=lambda item: -item[1][1]):
        print(f"{key:40s} {count:6d} {chain:6d}  " + ", ".join(f"{label} {n}" for label, n in tight.most_common()))
    print()
    print(f"{'pin, unit':60s} {'pins':>6s} {'cells':>6s}")
    for (key, name), (count, chain) in sorted(units.items(), key=lambda item: -item[1][1])[:20]:
        print(f"{key + ', ' + name:60s} {count:6d} {chain:6d}")


if __name__ == "__main__":
    main()
