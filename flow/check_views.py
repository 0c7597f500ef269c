#!/usr/bin/env python3
"""Check the hand-off views against the netlist's ports."""

import argparse
import os
import re
import subprocess
import sys

VIEWS = ["cioa.gds", "cioa.lef", "cioa.v", "cioa_pg.v", "cioa.spef",
         "cioa_func.sdc", "cioa_shift.sdc", "cioa_SS.lib", "cioa_FF.lib"]
SUPPLIES = {"VDD": "power", "VSS": "ground"}


class Check:
    def __init__(self):
        self.failed = 0

    def passed(self, text):
        print(f"pass {text}", flush=True)

    def fail(self, text):
        print(f"FAIL {text}", flush=True)
        self.failed += 1

    def compare(self, view, found, expected):
        # Name every port that one side lacks or gives another direction
        missing = sorted(set(expected) - set(found))
        extra = sorted(set(found) - set(expected))
        turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
        for name in missing[:5]:
            self.fail(f"{view} lacks the netlist port {name}")
        for name in extra[:5]:
            self.fail(f"{view} has the pin {name}, which the netlist lacks")
        for name in turned[:5]:
            self.fail(f"{view} gives {name} the direction {found[name]}, the netlist {expected[name]}")
        left = len(missing) + len(extra) + len(turned) - min(len(missing), 5) - min(len(extra), 5) - min(len(turned), 5)
        if left:
            self.fail(f"{view} disagrees with the netlist on {left} more pins")
        if not (missing or extra or turned):
            self.passed(f"{view} has the netlist's {len(expected)} ports with their directions")


def netlist_ports(path, top):
    # Ports of the top module, one entry per bit, from the declarations
    text = open(path).read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        return None
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body.group(1), re.M):
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if high:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def read_back(arguments, check):
    # Read the abstract and both models in one session of the timer
    environment = dict(os.environ, TECH_LEF=arguments.tech_lef, VIEW_TOP=arguments.top,
                       VIEW_LEF=os.path.join(arguments.views, "cioa.lef"),
                       VIEW_LIBS=" ".join(os.path.join(arguments.views, name) for name in ("cioa_SS.lib", "cioa_FF.lib")))
    try:
        result = subprocess.run([arguments.openroad, "-no_splash", "-exit", "flow/read_views.tcl"],
                                capture_output=True, text=True, env=environment, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        check.fail(f"the views could not be read back: {error}")
        return None
    output = result.stdout + result.stderr
    if result.returncode != 0 or "Error" in output:
        errors = [line for line in output.splitlines() if "Error" in line or "ERROR" in line]
        check.fail(f"reading the views back stopped (exit {result.returncode}): {errors[:3]}")
        return None
    return output.splitlines()


def check_lef(lines, ports, arguments, check):
    macros = [line.split() for line in lines if line.startswith("lef_macro")]
    if not macros or macros[0][1] == "none":
        check.fail(f"cioa.lef has no macro {arguments.top}")
        return
    width, height = float(macros[0][2]), float(macros[0][3])
    check.passed(f"cioa.lef reads back as macro {arguments.top}, {width:.2f} by {height:.2f} um")

    signals, supplies = {}, {}
    for words in (line.split() for line in lines if line.startswith("lef_pin ")):
        name, direction, use = words[1], words[2], words[3]
        if use == "signal":
            signals[name] = direction
        else:
            supplies[name] = use
    check.compare("cioa.lef", signals, ports)
    if supplies == SUPPLIES:
        check.passed("cioa.lef has the supply pins VDD (power) and VSS (ground)")
    else:
        check.fail(f"cioa.lef has the supply pins {supplies or 'none'}, not {SUPPLIES}")

    obstructions = [line.split()[1:] for line in lines if line.startswith("lef_obstructions")]
    layers = obstructions[0] if obstructions else []
    if sorted(layers) == sorted(arguments.obstructions):
        check.passed(f"cioa.lef blocks exactly {' '.join(arguments.obstructions)}")
    else:
        check.fail(f"cioa.lef blocks {' '.join(layers) or 'no layer'}, not {' '.join(arguments.obstructions)}")


def check_liberty(lines, ports, check):
    for corner in ("SS", "FF"):
        view, library = f"cioa_{corner}.lib", f"cioa_{corner}"
        cells = [line.split() for line in lines if line.startswith(f"lib_cell {library} ")]
        if not cells or cells[0][2] == "none":
            check.fail(f"{view} has no library {library} with the cell cioa")
            continue
        signals, supplies = {}, {}
        for words in (line.split() for line in lines if line.startswith(f"lib_pin {library} ")):
            if words[4] == "signal":
                signals[words[2]] = words[3]
            else:
                supplies[words[2]] = words[3]
        check.compare(view, signals, ports)
        if supplies != SUPPLIES:
            check.fail(f"{view} has the supply pins {supplies or 'none'}, not {SUPPLIES}")
        arcs = [int(line.split()[2]) for line in lines if line.startswith(f"lib_arcs {library} ")]
        if arcs and arcs[0] > 0:
            check.passed(f"{view} has {arcs[0]} timing arc sets")
        else:
            check.fail(f"{view} has no timing arcs")


def check_gds(path, top, check):
    try:
        import klayout.db
    except ImportError:
        check.fail("no KLayout module to read cioa.gds")
        return
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check.fail(f"cioa.gds cannot be read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops == [top]:
        box = layout.top_cell().dbbox()
        check.passed(f"cioa.gds has the one top cell {top}, {box.width():.2f} by {box.height():.2f} um")
    else:
        check.fail(f"cioa.gds has the top cells {tops}, not {top} alone")


def check_text_views(views, top, check):
    # Parasitics name the design, and each mode is flat and has its clocks
    with open(os.path.join(views, "cioa.spef")) as spef:
        head = [next(spef, "") for _ in range(5)]
    if any(line.strip() == f'*DESIGN "{top}"' for line in head):
        check.passed(f"cioa.spef is the extraction of {top}")
    else:
        check.fail(f"cioa.spef names no design {top} in its header")
    for mode in ("func", "shift"):
        view = f"cioa_{mode}.sdc"
        text = open(os.path.join(views, view)).read()
        if re.search(r"^\s*source\b", text, re.M):
            check.fail(f"{view} still sources another file")
        elif not re.search(r"^create_clock\b", text, re.M):
            check.fail(f"{view} creates no clock")
        else:
            check.passed(f"{view} is flat and creates {len(re.findall(r'^create_(?:generated_)?clock', text, re.M))} clocks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", default="cioa")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--obstructions", nargs="+", required=True)
    parser.add_argument("--openroad", default="openroad")
    arguments = parser.parse_args()
    check = Check()
    print(f"Checking the views in {arguments.views}", flush=True)

    # Every view is there
    absent = [name for name in VIEWS
              if not os.path.isfile(os.path.join(arguments.views, name))
              or os.path.getsize(os.path.join(arguments.views, name)) == 0]
    for name in absent:
        check.fail(f"the view {name} is missing or empty")
    if absent:
        print(f"FAIL {len(absent)} of {len(VIEWS)} views missing")
        return 1
    check.passed(f"all {len(VIEWS)} views are written")

    # The netlist's ports are the reference
    ports = netlist_ports(os.path.join(arguments.views, "cioa.v"), arguments.top)
    if not ports:
        check.fail(f"cioa.v has no module {arguments.top} with ports")
        return 1
    check.passed(f"cioa.v has the module {arguments.top} with {len(ports)} port bits")
    powered = netlist_ports(os.path.join(arguments.views, "cioa_pg.v"), arguments.top) or {}
    check.compare("cioa_pg.v", {name: direction for name, direction in powered.items() if name not in SUPPLIES}, ports)
    if {name: powered.get(name) for name in SUPPLIES} == {name: "inout" for name in SUPPLIES}:
        check.passed("cioa_pg.v has the supply ports VDD and VSS")
    else:
        check.fail("cioa_pg.v lacks the supply ports VDD and VSS")

    lines = read_back(arguments, check)
    if lines is not None:
        check_lef(lines, ports, arguments, check)
        check_liberty(lines, ports, check)
    check_text_views(arguments.views, arguments.top, check)
    check_gds(os.path.join(arguments.views, "cioa.gds"), arguments.top, check)

    if check.failed:
        print(f"FAIL {check.failed} checks of the views failed")
        return 1
    print("pass every view agrees with the netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
