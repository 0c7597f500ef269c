#!/usr/bin/env python3
"""Spare cell table"""

import argparse
import collections
import copy
import csv
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import deflef  # noqa: E402
import check_floorplan  # noqa: E402

SPARE = re.compile(r"^spare_(\d{2,})_(?:(tie)|([a-z][a-z0-9]*)_(\d+))$")
TIE_NET = re.compile(r"^spare_(\d{2,})_low$")
REGISTER = re.compile(r"^(SDF|DFF)")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:<20} {detail}", flush=True)
        if not passed:
            self.failures += 1


class Spare:
    def __init__(self, name, island, kind, index, component):
        self.name = name
        self.island = island
        self.kind = kind
        self.index = index
        self.component = component
        self.state = "free"

    def center(self):
        return (self.component.x + self.component.width / 2, self.component.y + self.component.height / 2)


def island_spec(text):
    """The kinds and counts of an island, from 'nand2:2 nor2:2 ...'."""
    kinds = {}
    for word in text.split():
        match = re.match(r"^([a-z][a-z0-9]*):(\d+)$", word)
        if not match or match.group(1) in kinds or match.group(1) == "tie":
            raise argparse.ArgumentTypeError(f"cannot read '{word}' of the island, give kind:count")
        kinds[match.group(1)] = int(match.group(2))
    if not kinds:
        raise argparse.ArgumentTypeError("the island has no kinds")
    return kinds


def first(items, count=3):
    return ", ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def show(rows):
    """Print rows as a table with columns as wide as their widest cell, figures to the right."""
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        cells = []
        for column, cell in enumerate(row):
            text = str(cell)
            figure = re.match(r"^-?[\d.]+%?$", text) is not None
            cells.append(text.rjust(widths[column]) if figure else text.ljust(widths[column]))
        print("  " + "  ".join(cells).rstrip())


def read_inputs(report, arguments):
    """The LEF macros and the DEF, or None where either cannot be read."""
    try:
        macros = deflef.read_lef(arguments.lef)
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        report.check("read/lef", False, f"cannot read the LEFs: {error}")
        return None, None
    print(f"Read {len(macros)} macros from {len(arguments.lef)} LEFs", flush=True)
    try:
        design = deflef.read_def(arguments.def_path, macros)
    except (OSError, UnicodeDecodeError, ValueError, AttributeError) as error:
        report.check("read/def", False, f"cannot read {arguments.def_path}: {error}")
        return macros, None
    if not design.rows:
        report.check("read/def", False, f"{arguments.def_path} has no ROW statements, so no core")
        return macros, None
    report.check("read/def", True, f"{len(design.components)} components, {len(design.nets)} nets in {arguments.def_path}")
    missing = sorted(set(component.master for component in design.components.values()) - set(macros))
    report.check("read/masters", not missing, f"{len(missing)} masters missing from the LEFs {first(missing)}"
                 if missing else "every component's master is in the LEFs")
    return macros, None if missing else design


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="instance-path prefixes of the control units")
    parser.add_argument("--island", type=island_spec, required=True, help="kinds and counts, 'nand2:2 nor2:2 ...'")
    parser.add_argument("--reach", type=float, required=True, help="um from a control register to a spare of each kind")
    parser.add_argument("--table", required=True, help="CSV of the spare and tie cells")
    parser.add_argument("--allow-used", action="store_true", help="a patched layout: spares in use pass")
    parser.add_argument("--title", help="names the layout in the CSV's comment line instead of the DEF's file name")
    arguments = parser.parse_args()
    started = time.time()
    report = Report()

    macros, design = read_inputs(report, arguments)
    if design is None:
        print("1 check failed, nothing more is read")
        return 1

    # Sort the components into spares, tie cells and control registers
    wanted = arguments.island
    spares = []
    ties = {}
    unparsed = []
    registers = []
    for raw, component in design.components.items():
        name = raw.replace("\\", "")
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match or match.group(3) and match.group(3) not in wanted:
                unparsed.append(name)
            elif match.group(2):
                ties[match.group(1)] = component
            else:
                spares.append(Spare(name, match.group(1), match.group(3), int(match.group(4)), component))
            continue
        if REGISTER.match(component.master):
            unit = next((unit for unit in arguments.units if name.startswith(unit + ".")), None)
            if unit:
                registers.append((name, unit, component))
    islands = sorted(set(spare.island for spare in spares) | set(ties) |
                     set(TIE_NET.match(net).group(1) for net in design.nets if TIE_NET.match(net)), key=int)
    print(f"Found {len(spares)} spares and {len(ties)} tie cells in {len(islands)} islands, "
          f"{len(registers)} control registers in {len(arguments.units)} units", flush=True)

    # 1. Spares by kind
    by_kind = collections.defaultdict(list)
    for spare in spares:
        by_kind[spare.kind].append(spare)
    rows = [("kind", "count", "cell", "um2 each", "um2")]
    spare_area = 0.0
    for kind in wanted:
        masters = sorted(set(spare.component.master for spare in by_kind[kind]))
        area = sum(check_floorplan.area(spare.component) for spare in by_kind[kind])
        each = ", ".join(f"{check_floorplan.area(macros[master]):.4f}" for master in masters) if masters else "-"
        rows.append((kind, len(by_kind[kind]), ", ".join(masters) or "-", each, f"{area:.3f}"))
        spare_area += area
    rows.append(("spares", len(spares), "", "", f"{spare_area:.3f}"))
    tie_masters = sorted(set(component.master for component in ties.values()))
    tie_area = sum(check_floorplan.area(component) for component in ties.values())
    rows.append(("tie", len(ties), ", ".join(tie_masters) or "-",
                 ", ".join(f"{check_floorplan.area(macros[master]):.4f}" for master in tie_masters) or "-", f"{tie_area:.3f}"))
    print("\n1. Spares by kind")
    show(rows)

    # 2. Area and utilization, as the floorplan check counts them, with and
    # without the spare and tie cells
    core = design.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    island_names = set(spare.component.name for spare in spares) | set(component.name for component in ties.values())
    bare = copy.copy(design)
    bare.components = {name: component for name, component in design.components.items() if name not in island_names}
    share_with = check_floorplan.utilization(design, macros)
    share_without = check_floorplan.utilization(bare, macros)
    block_area = sum(check_floorplan.area(component) for component in design.components.values()
                     if macros[component.master].kind == "BLOCK")
    cell_with = share_with * core_area
    cell_without = share_without * core_area
    standard = cell_with - block_area
    print(f"\n2. Area (core {core_area:.1f} um2; cells counted as flow/check_floorplan.py counts them, without fillers and decaps)")
    show([("", "cell area um2", "standard cells um2", "utilization"),
          ("with spares", f"{cell_with:.1f}", f"{standard:.1f}", f"{100 * share_with:.2f}%"),
          ("without spares", f"{cell_without:.1f}", f"{cell_without - block_area:.1f}", f"{100 * share_without:.2f}%")])
    if standard > 0:
        print(f"  spares and tie cells: {spare_area + tie_area:.1f} um2, {100 * (spare_area + tie_area) / standard:.2f}% "
              f"of the standard-cell area ({100 * spare_area / standard:.2f}% without the tie cells)")
    print()

    # Names, registers, islands and places
    report.check("spares/names", not unparsed, f"{len(unparsed)} spare_ names outside the scheme "
                 f"spare_NN_tie, spare_NN_<kind>_<i> with kinds {' '.join(wanted)}: {first(unparsed)}"
                 if unparsed else "every spare_ name is a tie cell or a kind of the island")
    counts = collections.Counter(unit for _, unit, _ in registers)
    empty = [unit for unit in arguments.units if not counts[unit]]
    report.check("registers", registers and not empty, f"{len(registers)} control registers; units without registers: "
                 f"{' '.join(empty) or 'none'}")
    report.check("spares/found", spares and ties, f"{len(spares)} spares, {len(ties)} tie cells")
    have = collections.Counter((spare.island, spare.kind) for spare in spares)
    faults = []
    for island in islands:
        for kind, count in wanted.items():
            if have[(island, kind)] == 0:
                faults.append(f"{island} lacks {kind}")
            elif have[(island, kind)] < count:
                faults.append(f"{island} has {have[(island, kind)]} {kind} of {count}")
        if island not in ties:
            faults.append(f"{island} has no tie cell")
    report.check("islands/complete", islands and not faults, first(faults) if faults else
                 f"{len(islands)} islands, each with a tie cell and {' '.join(f'{kind}:{count}' for kind, count in wanted.items())}")
    loose = [spare.name for spare in spares if spare.component.status not in ("PLACED", "FIXED")] + \
            [f"spare_{island}_tie" for island, component in ties.items() if component.status not in ("PLACED", "FIXED")]
    report.check("spares/placed", not loose, f"{len(loose)} not PLACED or FIXED: {first(loose)}" if loose else
                 "every spare and tie cell is placed")

    # State of each spare: in use when a pin is on a net other than its
    # island's tie net, or an output is on any net
    pins = collections.defaultdict(dict)
    for net, members in design.nets.items():
        for instance, pin in members:
            pins[instance][pin] = net
    used = []
    untied = []
    for spare in spares:
        tie_net = f"spare_{spare.island}_low"
        directions = macros[spare.component.master].pins
        connected = pins[spare.component.name]
        if any(net != tie_net for net in connected.values()) or \
                any(directions.get(pin) == "OUTPUT" for pin in connected):
            spare.state = "used"
            used.append(spare)
            continue
        untied += [f"{spare.name} {pin} on {connected.get(pin, 'no net')}" for pin, direction in directions.items()
                   if direction == "INPUT" and connected.get(pin) != tie_net]
    tie_loads = {}
    for island, component in ties.items():
        tie_net = f"spare_{island}_low"
        outputs = [pin for pin, direction in macros[component.master].pins.items() if direction == "OUTPUT"]
        if not outputs:
            untied.append(f"spare_{island}_tie has no output")
        untied += [f"spare_{island}_tie {pin} on {pins[component.name].get(pin, 'no net')}" for pin in outputs
                   if pins[component.name].get(pin) != tie_net]
        # Loads of the tie net beyond the island's own spares, as when a fix
        # ties a functional input low
        others = [f"{instance} {pin}" for instance, pin in design.nets.get(tie_net, [])
                  if instance != component.name and not instance.startswith(f"spare_{island}_")]
        if others:
            tie_loads[island] = others
    report.check("spares/tied", not untied, f"{len(untied)} free spare inputs or tie outputs off the island's tie net: "
                 f"{first(untied)}" if untied else "every free spare's inputs and every tie output on its island's tie net")

    # 3. Reach: from each control register to the nearest placed spare of
    # each kind, center to center
    placed = {kind: [(spare,) + spare.center() for spare in by_kind[kind] if spare.component.status in ("PLACED", "FIXED")]
              for kind in wanted}
    worst = {kind: (0.0, None, None, None) for kind in wanted}
    unit_worst = {unit: (0.0, None, None) for unit in arguments.units}
    for name, unit, component in registers:
        x = component.x + component.width / 2
        y = component.y + component.height / 2
        for kind, candidates in placed.items():
            nearest = math.inf
            spare = None
            for candidate, spare_x, spare_y in candidates:
                distance = (spare_x - x) ** 2 + (spare_y - y) ** 2
                if distance < nearest:
                    nearest, spare = distance, candidate
            nearest = math.sqrt(nearest)
            if worst[kind][1] is None or nearest > worst[kind][0]:
                worst[kind] = (nearest, name, unit, spare)
            if unit_worst[unit][1] is None or nearest > unit_worst[unit][0]:
                unit_worst[unit] = (nearest, name, kind)
    print(f"\n3. Largest distance from a control register to its nearest spare of each kind (um, center to center, "
          f"free or used; reach {arguments.reach:g})")
    rows = [("kind", "placed", "um", "register", "unit", "nearest spare")]
    for kind, (distance, name, unit, spare) in worst.items():
        rows.append((kind, len(placed[kind]), f"{distance:.2f}", name or "-", unit or "-", spare.name if spare else "-"))
    show(rows)
    rows = [("unit", "registers", "um", "kind", "register")]
    for unit, (distance, name, kind) in unit_worst.items():
        rows.append((unit, counts[unit], f"{distance:.2f}" if name else "-", kind or "-", name or "-"))
    show(rows)
    print()
    for kind, (distance, name, unit, spare) in worst.items():
        report.check(f"reach/{kind}", name is not None and distance <= arguments.reach,
                     f"{distance:.2f} um from {name} ({unit}) to {spare.name if spare else 'no spare'}, "
                     f"at most {arguments.reach:g}" if name else "no control register or no placed spare")

    # 4. Islands and spares in use
    print(f"\n4. Islands: {len(islands)}, {islands[0] if islands else '-'} to {islands[-1] if islands else '-'}; "
          f"spares in use: {len(used)} of {len(spares)}")
    for spare in used:
        connected = pins[spare.component.name]
        print(f"  {spare.name:<22} {' '.join(f'{pin}={connected[pin]}' for pin in sorted(connected))}")
    for island, others in sorted(tie_loads.items()):
        print(f"  spare_{island}_low also reaches {first(others)}")
    print()
    names = [spare.name for spare in used]
    if arguments.allow_used:
        report.check("spares/free", True, f"{len(used)} spares in use, allowed: {first(names)}" if used else
                     "no spare in use")
    else:
        report.check("spares/free", not used, f"{len(used)} spares in use in a release layout: {first(names)}" if used else
                     "every spare is free: inputs on the tie net, outputs open")

    # The table, one row per spare and tie cell
    order = {kind: number for number, kind in enumerate(wanted)}
    rows = [(spare.island, order[spare.kind], spare.index, spare.name, spare.kind, spare.component, spare.state)
            for spare in spares]
    rows += [(island, -1, 0, f"spare_{island}_tie", "tie", component, "used" if island in tie_loads else "free")
             for island, component in ties.items()]
    directory = os.path.dirname(arguments.table)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(arguments.table, "w", newline="") as handle:
        handle.write(f"# generated by flow/spare_table.py from {arguments.title or os.path.basename(arguments.def_path)}; "
                     f"do not edit\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "island", "kind", "master", "x_um", "y_um", "state"])
        for island, _, _, name, kind, component, state in sorted(rows, key=lambda row: (int(row[0]), row[1], row[2])):
            writer.writerow([name, island, kind, component.master, f"{component.x:.3f}", f"{component.y:.3f}", state])
    print(f"Wrote {len(rows)} rows to {arguments.table} in {time.time() - started:.1f} s")
    print(f"{report.failures} checks failed" if report.failures else "All spare checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
