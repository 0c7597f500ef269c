#!/usr/bin/env python3
"""Run the fast_home write streams with core_clk's start swept against tx_clk's.

Each run is the testbench's fast_home test with one home latency and one start
phase of core_clk (core_phase_ns). The test holds every header flit from the
first with two WrBack from line 8 on to the last with a request to two
WrBack, and every window of 150 lines from that flit on to 2.5 lane clocks
per line. A run
passes only on its own BENCH PASS line and its figure line; a run that ends
without them, fails or times out fails the sweep.
"""

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from bench_cases import ROOT, build

FIGURE = re.compile(r"home answering in ([\d.]+) ns: first header flit with two WrBack from line \d+ at line (\d+), "
                    r"(\d+) of (\d+) header flits from it short of two WrBack, "
                    r"worst window of 150 lines ([\d.]+) lane clocks per line \(from line (\d+)\)")


def run(binary, period, latency, phase, lines, work):
    log = work / f"fast_home_{latency:g}ns_{phase:.3f}.log"
    command = [str(binary), "+test=fast_home", f"+stream_home_ns={latency:g}", f"+stream_lines={lines}",
               f"+core_phase_ns={phase:.3f}", f"+period_ns={period}"]
    with open(log, "w") as output:
        try:
            subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=600)
        except subprocess.TimeoutExpired:
            return None, "did not finish within 600 s"
    lines_out = log.read_text().splitlines()
    verdicts = [line for line in lines_out if line.startswith("BENCH ")]
    figures = [m for m in map(FIGURE.search, lines_out) if m]
    if not figures:
        return None, f"no figure line in {log}"
    figure = figures[-1]
    if not verdicts or not verdicts[-1].startswith("BENCH PASS"):
        errors = [line for line in lines_out if " ERROR " in line]
        return figure, f"{verdicts[-1] if verdicts else 'no verdict'}: {errors[0] if errors else log}"
    return figure, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("latencies", nargs="*", type=float, default=[20.0, 40.0, 60.0, 75.0, 77.0])
    parser.add_argument("--phases", type=int, default=16, help="start phases of core_clk over one period")
    parser.add_argument("--lines", type=int, default=1000, help="lines of each stream")
    parser.add_argument("--root", default=str(ROOT), help="the sources to build the bench from")
    parser.add_argument("--work", default=str(ROOT / "build/bench_phases"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(os.path.realpath(arguments.work))
    print(f"building the bench in {work}", flush=True)
    try:
        binary, period = build(Path(arguments.root), work, arguments.jobs)
    except RuntimeError as error:
        print(f"FAIL {error}")
        return 1

    phases = [round(i * period / arguments.phases, 3) for i in range(arguments.phases)]
    cases = [(latency, phase) for latency in arguments.latencies for phase in phases]
    print(f"running test=fast_home, {arguments.lines} lines, home at {', '.join(f'{x:g}' for x in arguments.latencies)} ns, "
          f"core_clk started {phases[0]:.3f} to {phases[-1]:.3f} ns late", flush=True)
    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda case: run(binary, period, *case, arguments.lines, work), cases))

    failed = 0
    print("home_ns  core_phase_ns  first_two_line  short/judged  worst_150  from_line  verdict")
    for (latency, phase), (figure, problem) in zip(cases, results):
        if figure:
            print(f"{latency:7g}  {phase:13.3f}  {figure.group(2):>14}  {figure.group(3):>5}/{figure.group(4):<6}  "
                  f"{float(figure.group(5)):9.3f}  {figure.group(6):>9}  {'FAIL ' + problem if problem else 'pass'}")
        else:
            print(f"{latency:7g}  {phase:13.3f}  FAIL {problem}")
        if problem:
            failed += 1
    if failed:
        print(f"FAIL {failed} of {len(cases)} runs")
        return 1
    print(f"PASS all {len(cases)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
