#!/usr/bin/env python3
"""Floorplan and scan check of the adapter's layout."""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import deflef  # noqa: E402

# Targets
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.005
PLACED_UTILIZATION_MAX = 0.60
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_PIN_LAYER = "M9"
MACRO_ORIENTATIONS = {"N", "FN"}
LANE_REACH = 4.0
TX_REACH = 31.0
RX_DEPTH = 20.0
TX_DEPTH = 10.0
CORE_CHAINS = 15
LANE_CHAINS = {15: "rx_clk[0]", 16: "rx_clk[1]", 17: "rx_clk[2]", 18: "rx_clk[3]", 19: "tx_clk"}
CLOCK_THROUGH = {"BUF": "A", "INV": "A", "CKINV": "A", "HB": "A", "ICG": "CLK"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
LOCKUP = re.compile(r"^DLLx\d+_")
FIRST_STAGE = re.compile(r"\.stage1(\\|\[|\$|$)")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name:<28} {detail}")
        if not passed:
            self.failures += 1


def settings(config_path, outline_path):
    """The flow's settings that the targets bind."""
    values = {}
    with open(config_path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    with open(outline_path) as outline:
        for line in outline:
            match = re.match(r"\s*set\s+(utilization|aspect)\s+(\S+)", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    return values


def area(component):
    return component.width * component.height


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin_x, margin_y):
    return (box[0] - margin_x, box[1] - margin_y, box[2] + margin_x, box[3] + margin_y)


def utilization(design, macros):
    core = design.core()
    used = sum(area(component) for component in design.components.values()
               if not macros[component.master].name.startswith(("FILLER", "DECAP")))
    return used / ((core[2] - core[0]) * (core[3] - core[1]))


def edge_of(design, pin):
    left, bottom, right, top = design.die
    distances = {"west": pin.x - left, "east": right - pin.x, "south": pin.y - bottom, "north": top - pin.y}
    return min(distances, key=distances.get)


def check_outline(report, values, floorplan, macros):
    report.check("settings/utilization", abs(values.get("utilization", 0) - UTILIZATION) < 1e-9,
                 f"the outline is sized for {values.get('utilization')}, target {UTILIZATION}")
    report.check("settings/aspect", abs(values.get("aspect", 0) - ASPECT) < 1e-9,
                 f"the outline is {values.get('aspect')} wide to 1 high, target {ASPECT}")
    core = floorplan.core()
    width, height = core[2] - core[0], core[3] - core[1]
    report.check("outline/aspect", abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {width:.2f} x {height:.2f} um, {width / height:.3f} to 1")
    share = utilization(floorplan, macros)
    report.check("outline/utilization", abs(share - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"{100 * share:.1f}% at the floorplan with scan flops, taps and macros, target {100 * UTILIZATION:.0f}%")


def check_placement(report, values, design, macros):
    share = utilization(design, macros)
    report.check("placement/utilization", share <= PLACED_UTILIZATION_MAX,
                 f"{100 * share:.1f}% after placement and repair, at most {100 * PLACED_UTILIZATION_MAX:.0f}%")
    unplaced = [component.name for component in design.components.values() if component.status == "UNPLACED"]
    report.check("placement/placed", not unplaced, f"{len(unplaced)} unplaced cells {unplaced[:3]}")

    halo_x = float(values.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(values.get("MACRO_ROWS_HALO_Y", "0"))
    report.check("settings/keep-out", halo_x > 0 and halo_y > 0, f"macro keep-out {halo_x} x {halo_y} um")
    blocks = [component for component in design.components.values() if macros[component.master].kind == "BLOCK"]
    zones = [grow(block.box(), halo_x - 0.001, halo_y - 0.001) for block in blocks]
    core = design.core()
    inside = []
    intruders = []
    for component in design.components.values():
        if macros[component.master].kind == "BLOCK":
            continue
        box = component.box()
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            inside.append(component.name)
        column = [zone for zone in zones if zone[0] < box[2] and box[0] < zone[2]]
        if any(overlaps(box, zone) for zone in column):
            intruders.append(component.name)
    report.check("placement/core", not inside, f"{len(inside)} cells outside the core {inside[:3]}")
    report.check("placement/keep-out", not intruders, f"{len(intruders)} cells in a macro keep-out {intruders[:3]}")


def check_macros(report, design, macros):
    blocks = {component.name: component for component in design.components.values() if macros[component.master].kind == "BLOCK"}
    report.check("macros/count", len(blocks) == 21, f"{len(blocks)} register files, 21 expected")
    turned = [f"{name} {component.orient}" for name, component in blocks.items() if component.orient not in MACRO_ORIENTATIONS]
    report.check("macros/orientation", not turned, f"R0 or MY only; turned: {turned[:3]}")
    loose = [name for name, component in blocks.items() if component.status != "FIXED"]
    report.check("macros/fixed", not loose, f"{len(loose)} not fixed {loose[:3]}")
    core = design.core()
    outside = [name for name, component in blocks.items()
               if component.x < core[0] - 0.001 or component.y < core[1] - 0.001
               or component.box()[2] > core[2] + 0.001 or component.box()[3] > core[3] + 0.001]
    report.check("macros/inside", not outside, f"{len(outside)} outside the core {outside[:3]}")
    names = sorted(blocks)
    crossing = [(first, second) for index, first in enumerate(names) for second in names[index + 1:]
                if overlaps(blocks[first].box(), blocks[second].box())]
    report.check("macros/overlap", not crossing, f"{len(crossing)} overlapping pairs {crossing[:2]}")

    roles = {}
    for name, component in blocks.items():
        match = re.search(r"u_(wbuf|rbuf|hazard_way)(\d+)\.u_macro$|u_(hdr_store)\.u_macro$", name)
        if match:
            roles[match.group(3) or match.group(1) + match.group(2)] = component
    report.check("macros/roles", len(roles) == 21, f"{len(roles)} of 21 found by wrapper name")
    if len(roles) != 21:
        return roles
    middle = (core[0] + core[2]) / 2

    # Buffer pairs face a shared channel: the left one mirrored, the right one upright
    faults = []
    for role, west_side in (("wbuf", True), ("rbuf", False)):
        for word in range(4):
            left, right = roles[f"{role}{word}"], roles[f"{role}{word + 4}"]
            if not (left.orient == "FN" and right.orient == "N" and left.box()[2] < right.x and left.y == right.y):
                faults.append(f"{role}{word}/{role}{word + 4} do not face each other")
            if (right.box()[2] <= middle) != west_side or (left.x >= middle) == west_side:
                faults.append(f"{role}{word}/{role}{word + 4} in the wrong half")
    band = [roles[f"{role}{word}"].y for role in ("wbuf", "rbuf") for word in range(8)]
    if len(set(band)) != 1:
        faults.append("buffers are not in one band")
    ways = [roles[f"hazard_way{way}"] for way in range(4)]
    if min(way.y for way in ways) <= band[0] or abs((min(way.x for way in ways) + max(way.box()[2] for way in ways)) / 2 - middle) > 5:
        faults.append("hazard ways are not at the middle above the buffers")
    if roles["hdr_store"].box()[3] > band[0] or abs((roles["hdr_store"].x + roles["hdr_store"].box()[2]) / 2 - middle) > 10:
        faults.append("header store is not at the middle below the buffers")
    report.check("macros/bands", not faults, "; ".join(faults[:3]) or "buffers in pairs, hazard ways north, header store south")
    return roles


def bits(name, low, high):
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def check_pins(report, design, roles):
    signals = {name: pin for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signals.items() if pin.x is None]
    report.check("pins/placed", not unplaced, f"{len(unplaced)} ports without a place {unplaced[:3]}")
    if unplaced:
        return
    core = design.core()
    middle = (core[0] + core[2]) / 2

    expected = {}
    for name in signals:
        if name.startswith("axi_"):
            expected[name] = "north"
        elif name.startswith(("csr_", "ctrl_clk_out", "core_clk", "core_rst_n", "ctrl_rst_n", "rx_rst_n", "tx_rst_n", "phy_link_up")):
            expected[name] = "west"
        elif name.startswith(("rx_", "tx_")):
            expected[name] = "south"
        elif name.startswith(("scan_", "test_mode")):
            expected[name] = "east"
    wrong = [f"{name} on {edge_of(design, pin)}" for name, pin in signals.items() if edge_of(design, pin) != expected.get(name)]
    report.check("pins/edges", not wrong, f"{len(wrong)} ports off their edge {wrong[:3]}")

    # AW and W above the write buffers, AR, R and B above the read buffers
    writes = [pin for name, pin in signals.items() if re.match(r"axi_(aw|w)", name)]
    reads = [pin for name, pin in signals.items() if re.match(r"axi_(ar|r|b)", name)]
    halves = [pin.x for pin in writes if pin.x >= middle] + [pin.x for pin in reads if pin.x <= middle]
    if roles:
        west = (min(roles[f"wbuf{word}"].x for word in range(8)), max(roles[f"wbuf{word}"].box()[2] for word in range(8)))
        east = (min(roles[f"rbuf{word}"].x for word in range(8)), max(roles[f"rbuf{word}"].box()[2] for word in range(8)))
        data = [pin for pin in writes if not west[0] - 15 <= pin.x <= west[1] + 15] + \
               [pin for pin in reads if not east[0] - 15 <= pin.x <= east[1] + 15]
        halves += [pin.x for pin in data]
    report.check("pins/axi", not halves, f"{len(halves)} AXI4 ports away from their line buffers")

    # Revision 2: TX groups 0 to 3 in the west half, packed around tx_clk
    # between groups 1 and 2, and RX groups 0 to 3 in the east half, each
    # clock in the middle of its group
    faults = []
    for way, clock in (("tx", "tx_fwd_clk"), ("rx", "rx_clk")):
        order = []
        for group in range(4):
            low = 32 * group
            order += [bits(f"{way}_data", low, low + 15), [f"{clock}[{group}]"], bits(f"{way}_data", low + 16, low + 31)]
            if way == "tx" and group == 1:
                order.append(["tx_clk"])
        previous = -math.inf
        for stretch in order:
            places = [signals[name].x for name in stretch]
            if min(places) <= previous:
                faults.append(f"{stretch[0]} is out of order")
            previous = max(places)
        names = [name for stretch in order for name in stretch]
        if way == "tx":
            off = [name for name in names if signals[name].x >= middle]
        else:
            off = [name for name in names if signals[name].x <= middle]
        if off:
            faults.append(f"{len(off)} {way.upper()} pins in the wrong half, {off[0]} first")
    tx_names = [name for name in signals if name.startswith(("tx_data", "tx_fwd_clk"))]
    far = [name for name in tx_names if abs(signals[name].x - signals["tx_clk"].x) > TX_REACH]
    if far:
        faults.append(f"{len(far)} TX pins more than {TX_REACH} um from tx_clk, {far[0]} first")
    report.check("pins/lanes", not faults, "; ".join(faults[:3]) or
                 f"TX groups 0 to 3 west within {TX_REACH} um of tx_clk, RX groups 0 to 3 east, clocks in the middle")


def check_lanes(report, design):
    """Each group's lane cells lie right above its own pins."""
    core = design.core()
    faults = []
    for group in range(4):
        for way, pattern, depth in (
                ("rx", r"^u_rx_lane%d\.((rise|fall)_capture|rx_word|g_row|write_pointer|write_gray)" % group, RX_DEPTH),
                ("tx", r"^u_tx_lane%d\.(g_pin\[\d+\]\.u_data_out\.u_(rise|fall|pin)$|u_clock_out\.u_(rise|fall|pin)$|launch_)" % group,
                 TX_DEPTH)):
            names = [f"{way}_data[{32 * group + bit}]" for bit in range(32)]
            places = [design.pins[name].x for name in names if design.pins[name].x is not None]
            if not places:
                continue
            low, high = min(places) - LANE_REACH, max(places) + LANE_REACH
            cells = [component for name, component in design.components.items()
                     if re.search(pattern, name.replace("\\", ""))]
            away = [component.name for component in cells
                    if not low <= component.x <= high or component.y > core[1] + depth]
            if not cells or away:
                faults.append(f"{way} group {group}: {len(away)} of {len(cells)} cells away from the pins")
    report.check("pins/lane_cells", not faults, "; ".join(faults[:3]) or
                 "RX capture, FIFO rows and write side, and TX launch cells of every group above its pins")


def clock_root(design, macros, nets, drivers, component, pin):
    """Trace a clock pin back through buffers, inverters and clock gates to a port or a generating cell."""
    seen = set()
    while True:
        net = nets.get((component, pin))
        driver = drivers.get(net)
        if driver is None or net in seen:
            return None
        seen.add(net)
        instance, output = driver
        if instance == "PIN":
            return output
        master = design.components[instance].master
        # The divider's clock gate makes ctrl_clk, a clock of its own, whose
        # registers a chain reaches through a lockup latch
        if master.startswith("ICG") and instance.startswith("u_clock_div."):
            return instance
        through = next((source for prefix, source in CLOCK_THROUGH.items() if master.startswith(prefix)), None)
        if through is None:
            return instance
        component, pin = instance, through


def check_chains(report, design, macros):
    nets = deflef.pin_nets(design)
    drivers = {}
    loads = collections.defaultdict(list)
    for net, pins in design.nets.items():
        for instance, pin in pins:
            if instance == "PIN":
                if design.pins[pin].direction == "INPUT":
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
            elif macros[design.components[instance].master].pins.get(pin) == "OUTPUT":
                drivers[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def successor(net):
        """The next chain element on a net, through buffers and inverters."""
        found = []
        waiting = [net]
        seen = set()
        while waiting:
            current = waiting.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN":
                    if instance == "PIN" and pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = design.components[instance].master
                if SCAN_FLOP.match(master) and pin == "SI" or LOCKUP.match(master) and pin == "D":
                    found.append((instance, pin))
                elif master.startswith(("BUF", "INV", "HB", "CKINV")):
                    output = nets.get((instance, "Y"))
                    if output:
                        waiting.append(output)
        return found

    flops = [name for name, component in design.components.items() if SCAN_FLOP.match(component.master)]
    # Spare flops stay off the chains, so that a metal-only fix can use them
    plain = [name for name, component in design.components.items()
             if re.match(r"^DFF", component.master) and not name.startswith("spare_")]
    spares = sum(1 for name, component in design.components.items()
                 if re.match(r"^DFF", component.master) and name.startswith("spare_"))
    report.check("scan/flops", not plain and flops,
                 f"{len(flops)} scan flops, {len(plain)} flops without scan {plain[:3]}, {spares} spare flops")

    visited = set()
    faults = []
    summary = []
    for chain in range(20):
        port = f"scan_in[{chain}]"
        net = nets.get(("PIN", port))
        elements = []
        lockups = 0
        ending = None
        while net is not None:
            following = successor(net)
            if len(following) != 1:
                faults.append(f"chain {chain} splits or stops after {elements[-1] if elements else port}")
                break
            instance, pin = following[0]
            if instance == "PIN":
                ending = pin
                break
            if instance in visited:
                faults.append(f"chain {chain} runs into {instance} twice")
                break
            visited.add(instance)
            if LOCKUP.match(design.components[instance].master):
                lockups += 1
                net = nets.get((instance, "Q"))
            else:
                elements.append(instance)
                net = nets.get((instance, "QN"))
        if ending != f"scan_out[{chain}]":
            faults.append(f"chain {chain} ends at {ending}")
            continue
        roots = [clock_root(design, macros, nets, drivers, name, "CLK") for name in elements]
        changes = sum(1 for first, second in zip(roots, roots[1:]) if first != second)
        domains = sorted(set(roots), key=str)
        if chain < CORE_CHAINS:
            if "core_clk" not in domains or any(root not in ("core_clk",) and (root is None or root.startswith(("rx_", "tx_"))) for root in domains):
                faults.append(f"chain {chain} shifts on {domains}")
        elif domains != [LANE_CHAINS[chain]]:
            faults.append(f"chain {chain} shifts on {domains}, not {LANE_CHAINS[chain]}")
        if changes != lockups:
            faults.append(f"chain {chain} changes clock {changes} times with {lockups} lockup latches")
        if FIRST_STAGE.search(elements[-1]):
            faults.append(f"chain {chain} ends on the synchronizer stage {elements[-1]}")
        summary.append(f"{chain}:{len(elements)}")
    report.check("scan/chains", not faults, "; ".join(faults[:3]) or f"20 chains, flops per chain {' '.join(summary)}")
    missing = len(set(flops) - visited)
    report.check("scan/coverage", missing == 0, f"{missing} scan flops on no chain")


def check_layers(report, values, design):
    low, high = values.get("MIN_ROUTING_LAYER"), values.get("MAX_ROUTING_LAYER")
    report.check("settings/routing_layers", low in SIGNAL_LAYERS and high in SIGNAL_LAYERS,
                 f"signals route on {low} to {high}, allowed {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    high_pins = [name for name, pin in design.pins.items() if pin.use not in ("POWER", "GROUND") and pin.layers - set(SIGNAL_LAYERS)]
    report.check("layers/signal_pins", not high_pins, f"{len(high_pins)} signal ports above M7 {high_pins[:3]}")
    supplies = {name: pin for name, pin in design.pins.items() if pin.use in ("POWER", "GROUND")}
    wrong = [name for name, pin in supplies.items() if pin.layers != {SUPPLY_PIN_LAYER}]
    report.check("layers/supply_pins", len(supplies) == 2 and not wrong, f"supply pins {sorted(supplies)} on {SUPPLY_PIN_LAYER}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan with the power grid")
    parser.add_argument("--placed", required=True, help="DEF after detailed placement")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--outline", default="flow/outline.tcl")
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    macros = deflef.read_lef(arguments.lef)
    values = settings(arguments.config, arguments.outline)
    report = Report()
    print(f"Reading {arguments.floorplan}")
    floorplan = deflef.read_def(arguments.floorplan, macros)
    check_outline(report, values, floorplan, macros)
    print(f"Reading {arguments.placed}")
    placed = deflef.read_def(arguments.placed, macros)
    check_placement(report, values, placed, macros)
    roles = check_macros(report, placed, macros)
    check_pins(report, placed, roles if len(roles) == 21 else None)
    check_lanes(report, placed)
    check_chains(report, placed, macros)
    check_layers(report, values, placed)
    print(f"{report.failures} checks failed" if report.failures else "All floorplan checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
