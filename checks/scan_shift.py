#!/usr/bin/env python3
# Scan shift check on the placed netlist

import argparse
import hashlib
import math
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

import kit_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "checks/scan_shift_tb.sv"
RESULTS = Path("/var/cache/cioa-build/flow/results/asap7/cioa/base")
WORK = Path("/var/cache/cioa-build/checks_work/scan_shift")
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
CHAINS = 20

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.spans = {}
        self.loads = {}
        self.drivers = {}
        alias = {}
        for match in ASSIGN.finditer(text):
            alias[match.group(1)] = match.group(2)
        self.body_start = None
        for match in INSTANCE.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "endmodule"):
                continue
            if self.body_start is None:
                self.body_start = match.start()
            pins = {pin: alias.get(net, net) for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            self.spans[name] = match.span(3)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.alias = alias

    def port_net(self, name):
        # An output port fed through an assign is named by its source
        return self.alias.get(name, name)


def is_scan_flop(master):
    return re.match(r"SDF[HL]x\d+_ASAP7", master) is not None


def chain_step(netlist, net, out_net):
    """Scan elements reached from a net through buffers, inverters and lockup latches."""
    found = []
    stack = [(net, 0, [])]
    seen = set()
    while stack:
        net, inversions, latches = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == out_net:
            found.append((None, inversions, latches))
        for name, pin in netlist.loads.get(net, []):
            master, pins = netlist.cells[name]
            if is_scan_flop(master) and pin == "SI":
                found.append((name, inversions, latches))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                stack.append((pins["Y"], inversions, latches))
            elif re.match(r"(INV|CKINV)", master) and pin == "A":
                stack.append((pins["Y"], inversions + 1, latches))
            elif re.match(r"D[HL]Lx", master) and pin == "D":
                stack.append((pins["Q"], inversions, latches + [name]))
    return found


def trace_chain(netlist, chain):
    """Follow scan_in[chain] to scan_out[chain]: the elements in order, or a fault."""
    out_net = netlist.port_net(f"scan_out[{chain}]")
    net = netlist.port_net(f"scan_in[{chain}]")
    elements = []
    members = set()
    inversions = 0
    while True:
        step = chain_step(netlist, net, out_net)
        if len(step) != 1:
            where = f"after {elements[-1][1]}" if elements else "at scan_in"
            if not step:
                return elements, inversions, f"cut {where}: no scan input or scan_out follows"
            return elements, inversions, f"{len(step)} scan inputs follow {where}"
        name, step_inversions, latches = step[0]
        inversions += step_inversions
        for latch in latches:
            elements.append(("latch", latch, netlist.cells[latch][0]))
        if name is None:
            return elements, inversions, None
        if name in members:
            return elements, inversions, f"loops back to {name}"
        members.add(name)
        master = netlist.cells[name][0]
        elements.append(("flop", name, master))
        inversions += 1
        net = netlist.cells[name][1]["QN"]


# Cycles from scan_in to scan_out with every clock in phase. Time counts in
# shift cycles: the clocks rise at k + 0.5 and fall at k + 1, and the bench
# changes scan_in and samples scan_out at k + 0.25. A flop takes a bit at its
# first edge after the bit settles, and a lockup latch passes it while open.
def shift_delay(elements):
    arrival = 0.25
    for kind, _, master in elements:
        high = master.startswith(("SDFH", "DHL"))
        if kind == "flop":
            edge = 0.5 if high else 0.0
            arrival = math.floor(arrival - edge) + 1 + edge
        else:
            phase = arrival - math.floor(arrival)
            if not ((0.5 <= phase < 1.0) if high else (phase < 0.5)):
                arrival = math.floor(arrival) + (0.5 if high else 1.0)
    return math.floor(arrival - 0.25) + 1


def pattern_for(chain, length):
    """Alternating bits, a walking one, then a pseudo-random run of its own."""
    bits = [index % 2 for index in range(64)]
    bits += [0] * (16 + chain) + [1] + [0] * (16 + CHAINS - chain)
    generator = random.Random(1000 + chain)
    while len(bits) < length:
        bits.append(generator.getrandbits(1))
    return bits[:length]


def apply_case(netlist, path, chains):
    """Edit a copy of the netlist as a test case asks, on the traced chains."""
    edits = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "expect:":
            continue
        action, chain, position = words[0], int(words[1]), int(words[2])
        flops = [name for kind, name, _ in chains[chain] if kind == "flop"]
        if action == "swap-si":
            first, second = flops[position], flops[position + 1]
            edits[first] = ("SI", netlist.cells[second][1]["SI"])
            edits[second] = ("SI", netlist.cells[first][1]["SI"])
            print(f"case: swapping the scan inputs of {first} and {second} on chain {chain}")
        elif action == "cut":
            edits[flops[position]] = ("SI", "1'b0")
            print(f"case: tying the scan input of {flops[position]} on chain {chain} low")
        elif action == "se-low":
            edits[flops[position]] = ("SE", "1'b0")
            print(f"case: tying the scan enable of {flops[position]} on chain {chain} low")
        else:
            sys.exit(f"{path}: cannot read '{line}'")

    # Rewrite the connection of each edited instance, from the end backwards
    text = netlist.text
    for name in sorted(edits, key=lambda name: netlist.spans[name][0], reverse=True):
        pin, net = edits[name]
        start, end = netlist.spans[name]
        body = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", lambda _: f".{pin}({net} )", text[start:end])
        text = text[:start] + body + text[end:]
    return text


# Shift mode masks the D input of every scan flop and the enable of every
# clock gate, so the shift bench keeps only the fan-in of the pins that still
# act: SI, SE and CLK of the flops, SE and CLK of the clock gates, D and CLK
# of the lockup latches and scan_out. D and ENA are tied low, which also fails
# a flop or gate whose SE does not follow scan_en.
SHIFT_PINS = {"SDF": ("SI", "SE", "CLK"), "ICG": ("SE", "CLK"), "DLL": ("D", "CLK"), "DHL": ("D", "CLK")}
TIED_PINS = {"SDF": "D", "ICG": "ENA"}


def shift_cone(netlist):
    kept = set()
    nets = [netlist.port_net(f"scan_out[{chain}]") for chain in range(CHAINS)]
    for name, (master, pins) in netlist.cells.items():
        for prefix, shift_pins in SHIFT_PINS.items():
            if master.startswith(prefix):
                kept.add(name)
                nets += [pins[pin] for pin in shift_pins if pin in pins]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver in kept:
            continue
        kept.add(driver)
        master, pins = netlist.cells[driver]
        nets += [net for pin, net in pins.items() if pin not in OUTPUT_PINS]

    # Write the kept instances, with the masked pins tied low
    lines = [netlist.text[:netlist.body_start]]
    for match in INSTANCE.finditer(netlist.text, netlist.body_start):
        master, name, body = match.groups()
        if name not in kept:
            continue
        for prefix, pin in TIED_PINS.items():
            if master.startswith(prefix):
                body = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}(1'b0)", body)
        lines.append(f" {master} {name} ({body});\n")
    lines += [f" assign {target} = {source};\n" for target, source in netlist.alias.items()]
    lines.append("endmodule\n")
    return "".join(lines), kept


def def_to_verilog(def_path, work):
    lefs = [PLATFORM / "lef/asap7_tech_1x_201209.lef"]
    lefs += [PLATFORM / f"lef/asap7sc7p5t_28_{flavor}_1x_220121a.lef" for flavor in ("L", "R", "SL")]
    lefs += [PLATFORM / "lef/fakeregfile_128x64.lef", PLATFORM / "lef/fakeregfile_64x64.lef"]
    script = work / "def_to_verilog.tcl"
    netlist = work / "netlist_from_def.v"
    script.write_text("".join(f"read_lef {lef}\n" for lef in lefs)
                      + f"read_def {def_path}\n"
                      + f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    print(f"writing a netlist from {def_path}", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not netlist.exists():
        print(result.stdout[-3000:])
        sys.exit("FAIL the DEF could not be read")
    return netlist


def build(work, netlist_path, masters, jobs):
    cells, models = kit_models.write_library(work / "models")
    macros = sorted((ROOT / "rtl/macros").glob("*.v"))
    for path in macros:
        models |= set(kit_models.MODULE_NAME.findall(path.read_text()))
    missing = sorted(masters - models)
    if missing:
        sys.exit(f"FAIL no model for {', '.join(missing)}")
    inputs = [cells, *macros, netlist_path, BENCH]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT",
               "-O1", "--x-assign", "fast", "--x-initial", "fast",
               "--top-module", "scan_shift_tb", "-Mdir", str(work / "obj"), "-o", "scan_shift_tb",
               *map(str, inputs)]

    # Build again only when an input or the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in inputs:
        digest.update(path.read_bytes())
    stamp = work / "build.stamp"
    binary = work / "obj/scan_shift_tb"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print("bench is up to date", flush=True)
        return binary
    if stamp.exists():
        stamp.unlink()

    print(f"building the bench in Verilator with {jobs} jobs", flush=True)
    start = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in (work / "build.log").read_text().splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        sys.exit(f"FAIL the bench did not build, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return binary


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a placed netlist.")
    parser.add_argument("netlist", nargs="?", type=Path,
                        help="Verilog or DEF, by default the newer of 3_place.v and 3_place.def of the flow")
    parser.add_argument("--case", help="file of edits that make a bad netlist from this one")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--work", type=Path, help=f"scratch folder, {WORK} by default")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    work = arguments.work or (WORK / Path(arguments.case).stem if arguments.case else WORK)
    work = work.resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Take a copy of the netlist, since the flow may rewrite it
    source = arguments.netlist
    if source is None:
        candidates = [path for path in (RESULTS / "3_place.v", RESULTS / "3_place.def") if path.exists()]
        if not candidates:
            sys.exit(f"FAIL no placed netlist in {RESULTS}")
        source = max(candidates, key=lambda path: path.stat().st_mtime)
        database = RESULTS / "3_place.odb"
        if database.exists() and database.stat().st_mtime > source.stat().st_mtime:
            print(f"note: {database.name} is newer than {source.name}, which the flow has not written again yet")
    source = source.resolve()
    print(f"netlist {source} ({time.ctime(source.stat().st_mtime)})", flush=True)
    if source.suffix == ".def":
        text = def_to_verilog(source, work).read_text()
    else:
        text = source.read_text()

    netlist = Netlist(text)
    flops = {name for name, (master, _) in netlist.cells.items() if is_scan_flop(master)}
    print(f"{len(netlist.cells)} cells, {len(flops)} scan flops", flush=True)

    # Make the bad netlist of a test case on the chains of the good one
    if arguments.case:
        chains = {}
        for chain in range(CHAINS):
            elements, _, fault = trace_chain(netlist, chain)
            if fault:
                sys.exit(f"FAIL chain {chain} is {fault} before the case is applied")
            chains[chain] = elements
        text = apply_case(netlist, arguments.case, chains)
        netlist = Netlist(text)
    netlist_path = work / "netlist.v"
    netlist_path.write_text(text)

    # Trace every chain, and find the flops on no chain
    chains = {}
    faults = {}
    inversions = {}
    for chain in range(CHAINS):
        elements, inversions[chain], faults[chain] = trace_chain(netlist, chain)
        chains[chain] = elements
    on_chains = {name for elements in chains.values() for kind, name, _ in elements if kind == "flop"}
    orphans = sorted(flops - on_chains)

    # Patterns: each longer than the longest chain, then enough cycles to shift it out
    delays = {chain: shift_delay(chains[chain]) for chain in range(CHAINS) if not faults[chain]}
    longest = max((sum(kind == "flop" for kind, _, _ in elements) for elements in chains.values()), default=0)
    length = longest + 128
    cycles = length + max(delays.values(), default=longest) + 16
    patterns = {chain: pattern_for(chain, length) for chain in range(CHAINS)}
    with open(work / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            value = sum(patterns[chain][cycle] << chain for chain in range(CHAINS) if cycle < length)
            handle.write(f"{value:020b}\n")

    # Simulate the shift cone, or every cell
    if arguments.full:
        masters = {master for master, _ in netlist.cells.values()}
    else:
        text, kept = shift_cone(netlist)
        netlist_path = work / "netlist_shift.v"
        netlist_path.write_text(text)
        masters = {netlist.cells[name][0] for name in kept}
        print(f"shift cone: {len(kept)} of {len(netlist.cells)} cells", flush=True)
    binary = build(work, netlist_path, masters, min(arguments.jobs, 4))

    print(f"shifting {length} bits through each chain in {cycles} cycles at 100 MHz", flush=True)
    start = time.time()
    output = work / "scan_out.mem"
    if output.exists():
        output.unlink()
    result = subprocess.run([str(binary), f"+cycles={cycles}", "+pattern=pattern.mem", "+out=scan_out.mem"],
                            cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(f"simulated in {time.time() - start:.0f} s", flush=True)
    if result.returncode != 0 or not output.exists():
        print(result.stdout[-2000:])
        sys.exit("FAIL the simulation did not finish")
    rows = [line.strip() for line in output.read_text().splitlines() if line.strip()]
    if len(rows) != cycles:
        sys.exit(f"FAIL the bench wrote {len(rows)} of {cycles} cycles")

    # Compare each chain's output with its pattern, delayed and inverted as traced
    failed = 0
    print("chain  flops  latches  inversions  delay      found  result")
    for chain in range(CHAINS):
        elements = chains[chain]
        count = sum(kind == "flop" for kind, _, _ in elements)
        latches = len(elements) - count
        stream = "".join("x" if row[19 - chain] not in "01" else row[19 - chain] for row in rows)
        expected = "".join(str(bit) for bit in patterns[chain])
        inverted = expected.translate(str.maketrans("01", "10"))
        seen_at = stream.find(expected)
        seen_inverted = stream.find(inverted)
        found = (f"{seen_at}" if seen_at >= 0 else f"{seen_inverted} inv" if seen_inverted >= 0 else "none")
        if faults[chain]:
            verdict = f"FAIL ({faults[chain]})"
        else:
            delay = delays[chain]
            want = inverted if inversions[chain] % 2 else expected
            verdict = "PASS" if stream[delay:delay + length] == want else "FAIL"
        print(f"{chain:5}  {count:5}  {latches:7}  {inversions[chain]:10}  "
              f"{delays.get(chain, '-'):>5}  {found:>9}  {verdict}")
        if verdict != "PASS":
            failed += 1

    if orphans:
        print(f"FAIL {len(orphans)} scan flops on no chain, {orphans[0]} first")
        failed += 1
    else:
        print(f"every one of {len(flops)} scan flops lies on a chain")
    print(f"{CHAINS + 1 - failed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
