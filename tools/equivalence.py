#!/usr/bin/env python3
"""Equivalence of the placed netlist with the RTL, by gatesyn's reference and eqcheck."""

import argparse
import os
import re
import shutil
import subprocess
import sys


def run(command, log):
    print("running", " ".join(command[:3]), "...", flush=True)
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    print(f"  exit {result.returncode}, log {log}", flush=True)
    return result.returncode


def strip_outputs(source, target, ports):
    """Copy the netlist with the named output buses turned into wires."""
    with open(source) as handle:
        text = handle.read()
    for port in ports:
        text, count = re.subn(r"\boutput(\s*\[[^\]]+\])?\s+%s\s*;" % port, r"wire\1 %s;" % port, text)
        if count != 1:
            sys.exit(f"port {port} is not declared once in {source}")
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",") if name.strip() != port]
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the check, not behind a link")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="standard cell Liberty files")
    parser.add_argument("--hints", help="stages folder of synthesis")
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held during the proof")
    parser.add_argument("--reset", action="append", default=[], help="PORT=VALUE that resets the design")
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--macro-libs", nargs="*", default=[], help="Liberty views of the macros, compared at their pins")
    parser.add_argument("--remove", nargs="*", default=[], help="outputs that scan insertion rewired")
    parser.add_argument("--wall", type=int, default=900)
    parser.add_argument("--threads", type=int, default=8, help="threads of eqcheck")
    arguments = parser.parse_args()

    work = os.path.realpath(arguments.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Reference from the RTL, with the rewired outputs taken off
    reference = os.path.join(inputs, "reference.v")
    command = ["gatesyn", "ref", "--top", arguments.top, "-o", reference, "--findings", reference + ".found"]
    for lib in arguments.libs + arguments.macro_libs:
        command += ["--lib", lib]
    for port in arguments.remove:
        command += ["--remove-port", port]
    sources = [os.path.abspath(source) for source in arguments.sources]
    if run(command + sources, os.path.join(work, "reference.log")):
        return 4

    # The netlist without the same outputs
    candidate = os.path.join(inputs, "netlist.v")
    strip_outputs(arguments.netlist, candidate, arguments.remove)
    if arguments.hints:
        shutil.copytree(arguments.hints, os.path.join(inputs, "stages"))

    # Where the RTL leaves a value open (x, an undriven net, a full or
    # parallel case), any value of the netlist passes there
    with open(reference + ".found") as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    open_values = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if open_values else "free"
    print(f"the reference leaves values open ({', '.join(open_values)}): golden_x {golden_x}" if open_values
          else "the reference leaves no value open: golden_x free", flush=True)

    constants = ", ".join(item.replace("=", ": ") for item in arguments.constant)
    resets = ", ".join(item.replace("=", ": ") for item in arguments.reset)
    job = [
        "input_paths:",
        "  - ['in/reference.v']",
        "  - ['in/netlist.v']",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in arguments.libs + arguments.macro_libs) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in arguments.clocks) + "]",
        f"constants: {{{constants}}}",
        f"reset: {{{resets}}}",
        f"reset_cycles: {arguments.reset_cycles}",
        "control_rule: off",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if arguments.hints:
        job.append("hints: ['in/stages']")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    print("running eqcheck in", work, flush=True)
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(result.returncode, "refused or failed")
    print(f"eqcheck exit {result.returncode}: {verdict}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
