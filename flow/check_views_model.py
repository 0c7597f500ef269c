#!/usr/bin/env python3
"""Hold the timing models to the block's own timing at a few ports of each interface."""

import argparse
import os
import re
import subprocess
import sys

# Ports of each interface, with the clock port that their figures refer to
PORTS = [
    ("AXI4 in", "axi_awvalid", "core_clk"),
    ("AXI4 in", "axi_wdata[0]", "core_clk"),
    ("AXI4 in", "axi_wdata[255]", "core_clk"),
    ("AXI4 in", "axi_araddr[47]", "core_clk"),
    ("AXI4 in", "axi_rready", "core_clk"),
    ("AXI4 out", "axi_awready", "core_clk"),
    ("AXI4 out", "axi_rvalid", "core_clk"),
    ("AXI4 out", "axi_rdata[0]", "core_clk"),
    ("AXI4 out", "axi_rdata[255]", "core_clk"),
    ("AXI4 out", "axi_bid[7]", "core_clk"),
    ("AXI4-Lite in", "csr_awvalid", "core_clk"),
    ("AXI4-Lite in", "csr_wdata[0]", "core_clk"),
    ("AXI4-Lite out", "csr_rdata[0]", "core_clk"),
    ("AXI4-Lite out", "csr_awready", "core_clk"),
    ("AXI4-Lite out", "csr_wready", "core_clk"),
    ("AXI4-Lite out", "csr_bvalid", "core_clk"),
    ("AXI4-Lite out", "csr_arready", "core_clk"),
    ("AXI4-Lite out", "csr_rvalid", "core_clk"),
    ("AXI4-Lite out", "csr_irq", "core_clk"),
    ("RX data", "rx_data[0]", "rx_clk[0]"),
    ("RX data", "rx_data[63]", "rx_clk[1]"),
    ("RX data", "rx_data[127]", "rx_clk[3]"),
    ("TX data", "tx_data[0]", "tx_clk"),
    ("TX data", "tx_data[127]", "tx_clk"),
    ("scan in", "scan_in[0]", "core_clk"),
    ("scan in", "scan_in[19]", "tx_clk"),
    ("scan out", "scan_out[0]", "core_clk"),
    ("scan out", "scan_out[15]", "rx_clk[0]"),
]
CLOCK_PERIODS = {"core_clk": 888, "rx_clk[0]": 1000, "rx_clk[1]": 1000, "rx_clk[2]": 1000,
                 "rx_clk[3]": 1000, "tx_clk": 1000}

# Largest difference between a model figure and the block's own, in ps. A
# model figure that hides delay or constraint from the chip is optimistic and
# held tighter than one that only costs margin (Integration notes, section
# Accuracy of the timing models).
OPTIMISTIC = 2.0
PESSIMISTIC = 6.0


def sdc_commands(path):
    # Join continued lines into whole commands
    command = ""
    for line in open(path):
        command += line
        if not line.rstrip("\n").endswith("\\"):
            yield command
            command = ""
    if command:
        yield command


def block_sdc(source, target):
    # The flat mode without drivers and without the budgets of the measured
    # ports. The scan ports lose their path delays, which would stand in for
    # the clocked checks and arrivals that the model describes, and scan_in
    # keeps its false hold paths, for which the model has no arc.
    measured = {port for _, port, _ in PORTS}
    scan_element = re.compile(r"^\s*\[get_ports \{scan_(?:in|out)\[\d+\]\}\]\\$")
    kept = dropped = 0
    with open(target, "w") as out:
        for command in sdc_commands(source):
            words = command.split()
            name = words[0] if words else ""
            port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", command)
            if name == "set_driving_cell":
                dropped += 1
                continue
            if name in ("set_input_delay", "set_output_delay") and port and port.group(1) in measured:
                dropped += 1
                continue
            if "scan_out[" in command or ("scan_in[" in command and name == "set_max_delay"):
                if not re.search(r"\[get_ports \{(?!scan_)[^}]+\}\]", command):
                    dropped += 1
                    continue
                command = "".join(line for line in command.splitlines(True) if not scan_element.match(line))
                if re.search(r"scan_(in|out)\[", command):
                    return None
            out.write(command)
            kept += 1
    return kept, dropped


def derates(source):
    # The mode's own derates of every cell and net, which the chip applies
    # to the model as to any cell
    return [command for command in sdc_commands(source)
            if command.startswith("set_timing_derate") and "[" not in command]


def wrapper(netlist, target, top):
    # A top of the same ports around one instance of the model's cell
    with open(netlist) as handle:
        head = handle.read(400000)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", head, re.S)
    if not header:
        return None
    names = [name.strip() for name in header.group(1).split(",")]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", head, re.M)
    with open(target, "w") as out:
        out.write(f"module {top}_model ({', '.join(names)});\n")
        for direction, width, name in declarations:
            out.write(f"  {direction} {width or ''}{name};\n")
        out.write(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in names)});\n")
        out.write("endmodule\n")
    return f"{top}_model"


def model_sdc(target, mode):
    with open(target, "w") as out:
        out.writelines(derates(mode))
        for port in sorted({clock for _, _, clock in PORTS}):
            out.write(f"create_clock -name {port} -period {CLOCK_PERIODS[port]} [get_ports {{{port}}}]\n")


def read_figures(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 6:
            figures[tuple(words[:4])] = (float(words[4]), words[5])
    return figures


def session(sta, environment, log):
    # One timer session, whose log names what stopped it
    if os.path.exists(environment["MODEL_FIGURES"]):
        os.remove(environment["MODEL_FIGURES"])
    with open(log, "w") as handle:
        return subprocess.Popen([sta, "-no_splash", "-exit", "flow/views_timing.tcl"],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="cioa")
    parser.add_argument("--corner", action="append", required=True,
                        help="NAME=LIBS, the model cioa_NAME.lib against the block on those libraries")
    parser.add_argument("--block", help="folder of the block's figures from an earlier run, reused")
    parser.add_argument("--slew", type=float, default=30.0)
    parser.add_argument("--load", type=float, default=4.0)
    parser.add_argument("--optimistic", type=float, default=OPTIMISTIC)
    parser.add_argument("--pessimistic", type=float, default=PESSIMISTIC)
    parser.add_argument("--sta", default="sta")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    failed = 0

    def fail(text):
        nonlocal failed
        print(f"FAIL {text}", flush=True)
        failed += 1

    # Inputs of both sides
    ports_file = os.path.join(arguments.work, "ports.txt")
    with open(ports_file, "w") as out:
        for _, port, clock in PORTS:
            out.write(f"{port} {clock}\n")
    wrapped = os.path.join(arguments.work, "model_top.v")
    model_top = wrapper(os.path.join(arguments.views, "cioa.v"), wrapped, arguments.top)
    if not model_top:
        fail(f"cioa.v has no module {arguments.top} to wrap")
        return 1
    clocks_sdc = os.path.join(arguments.work, "model_clocks.sdc")
    model_sdc(clocks_sdc, os.path.join(arguments.views, "cioa_func.sdc"))
    flat_sdc = os.path.join(arguments.work, "block_func.sdc")
    if arguments.block is None:
        counts = block_sdc(os.path.join(arguments.views, "cioa_func.sdc"), flat_sdc)
        if counts is None:
            fail("cioa_func.sdc has a path delay of a scan port that cannot be taken apart")
            return 1
        kept, dropped = counts
        print(f"Block constraints: {kept} commands of cioa_func.sdc kept, {dropped} dropped", flush=True)

    # Start every session, the block's only where no earlier figures serve
    common = dict(os.environ, MODEL_PORTS=ports_file,
                  MODEL_SLEW=str(arguments.slew), MODEL_LOAD=str(arguments.load))
    runs = []
    corners = []
    for corner in arguments.corner:
        name, _, libraries = corner.partition("=")
        corners.append(name)
        model_lib = os.path.join(arguments.views, f"cioa_{name}.lib")
        if not os.path.isfile(model_lib):
            fail(f"there is no model cioa_{name}.lib")
            continue
        figures = os.path.join(arguments.work, f"model_{name}.txt")
        if arguments.block is not None:
            print(f"Timing the model cioa_{name}.lib against the block's figures in {arguments.block}", flush=True)
        runs.append((name, "model", figures, session(arguments.sta, dict(
            common, MODEL_SIDE="model", MODEL_LIBS=model_lib, MODEL_NETLIST=wrapped, MODEL_TOP=model_top,
            MODEL_SDC=clocks_sdc, MODEL_FIGURES=figures), figures.replace(".txt", ".log"))))
        if arguments.block is None:
            figures = os.path.join(arguments.work, f"block_{name}.txt")
            print(f"Timing the block at {name} and its model cioa_{name}.lib, {arguments.slew:g} ps at every "
                  f"input and {arguments.load:g} fF at every output", flush=True)
            runs.append((name, "block", figures, session(arguments.sta, dict(
                common, MODEL_SIDE="block", MODEL_LIBS=libraries,
                MODEL_NETLIST=os.path.join(arguments.views, "cioa.v"), MODEL_TOP=arguments.top,
                MODEL_SPEF=os.path.join(arguments.views, "cioa.spef"), MODEL_SDC=flat_sdc,
                MODEL_FIGURES=figures), figures.replace(".txt", ".log"))))
    results = {}
    for name, side, figures, process in runs:
        code = process.wait()
        log = figures.replace(".txt", ".log")
        if code != 0 or not os.path.isfile(figures):
            stops = [line.strip() for line in open(log) if line.startswith(("FAIL", "Error"))]
            fail(f"the {side} session at {name} stopped (exit {code}): {stops[:3]}, see {log}")
            continue
        results[(name, side)] = read_figures(figures)
    if arguments.block is not None:
        for name in corners:
            figures = os.path.join(arguments.block, f"block_{name}.txt")
            if os.path.isfile(figures):
                results[(name, "block")] = read_figures(figures)
            else:
                fail(f"no figures of the block at {name} in {arguments.block}")

    # Compare each figure of each measured port
    for name in corners:
        model = results.get((name, "model"))
        block = results.get((name, "block"))
        if model is None or block is None:
            continue
        print(f"\nModel cioa_{name}.lib against the block at {name} (ps, model minus block)", flush=True)
        print(f"{'interface':14} {'port':15} {'figure':6} {'clock':5} {'data':5} {'model':>8} {'block':>8} {'diff':>7}")
        worst = 0.0
        for group, port, _ in PORTS:
            keys = sorted(key for key in set(model) | set(block) if key[0] == port)
            if not keys:
                fail(f"{port} has no figure in the model or the block at {name}")
                continue
            for key in keys:
                if key not in model:
                    fail(f"cioa_{name}.lib has no arc for {' '.join(key)}, which the block times at {block[key][0]:.1f} ps")
                    continue
                if key not in block:
                    fail(f"cioa_{name}.lib has an arc for {' '.join(key)} at {model[key][0]:.1f} ps, which the block does not time")
                    continue
                difference = model[key][0] - block[key][0]
                pessimism = -difference if key[1] == "early" else difference
                worst = max(worst, abs(difference))
                estimate = " estimate" if block[key][1] != "-" else ""
                print(f"{group:14} {key[0]:15} {key[1]:6} {key[2]:5} {key[3]:5} "
                      f"{model[key][0]:8.1f} {block[key][0]:8.1f} {difference:7.1f}{estimate}")
                if pessimism < -arguments.optimistic or pessimism > arguments.pessimistic:
                    side = "optimistic" if pessimism < 0 else "pessimistic"
                    fail(f"cioa_{name}.lib {' '.join(key)} is {model[key][0]:.1f} ps, the block {block[key][0]:.1f} ps: "
                         f"{difference:+.1f} ps, {abs(pessimism):.1f} ps {side}")
        print(f"largest difference at {name}: {worst:.1f} ps", flush=True)

    if failed:
        print(f"FAIL {failed} model figures disagree with the block or could not be measured")
        return 1
    print(f"pass every measured figure of the models lies within {arguments.optimistic:g} ps on the optimistic "
          f"and {arguments.pessimistic:g} ps on the pessimistic side of the block's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
