#!/usr/bin/env python3
"""Run the bench with the aligner's hold-back check bound in: it must pass on the RTL and fail on each bad design in tests/cases/align."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

from bench_cases import ROOT, build, header, run_case

CHECK = "tb/lane_align_check.sv"
SUMMARY = re.compile(r"^aligner check: (\d+) search steps with four Align words, (\d+) words held back$")


# The sign-off's bench may not reach into the design, and its gate and mutant
# runs have no u_lane_align, so the check is bound in here alone.
def run_rtl(work, jobs, runs):
    print(f"building the bench with {CHECK} in {work}", flush=True)
    try:
        binary, period = build(ROOT, work, jobs, [CHECK])
    except RuntimeError as error:
        return [f"RTL {plusargs}: {error}" for plusargs in runs]
    problems = []
    for plusargs in runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = work / f"{name}.log"
        print(f"  running {plusargs}", flush=True)
        try:
            result = subprocess.run([str(binary), *plusargs.split(), f"+period_ns={period}"], cwd=ROOT,
                                    capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            problems.append(f"RTL {plusargs}: the run did not finish within 600 s")
            continue
        log.write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        errors = [line for line in lines if " ERROR " in line]
        summary = [match for match in map(SUMMARY.match, lines) if match]
        if not verdicts or not verdicts[-1].startswith("BENCH PASS"):
            problems.append(f"RTL {plusargs}: {errors[0] if errors else verdicts[-1] if verdicts else 'no verdict, see ' + str(log)}")
        elif not summary or int(summary[-1].group(1)) == 0:
            problems.append(f"RTL {plusargs}: the check judged no search step, see {log}")
        else:
            print(f"  passed, {summary[-1].group(1)} search steps judged, {summary[-1].group(2)} words held back")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(ROOT / "tests/cases/align"))
    parser.add_argument("--work", default=str(ROOT / "build/bench_align"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--runs", nargs="+", default=["+test=align", "+test=resets"])
    arguments = parser.parse_args()

    # Build behind the build link, since patch writes through no link
    work = Path(os.path.realpath(arguments.work))
    work.mkdir(parents=True, exist_ok=True)
    paths = sorted(Path(arguments.cases).glob("*.patch"))
    if not paths:
        print(f"FAIL no cases in {arguments.cases}")
        return 1

    failed = 0
    for problem in run_rtl(work / "rtl", arguments.jobs, arguments.runs):
        print(f"FAIL {problem}")
        failed += 1

    for path in paths:
        print(f"case {path.stem}: expecting BENCH FAIL with '{header(path)['expect']}'", flush=True)
        problem = run_case(path, work, arguments.jobs, [CHECK])
        if problem:
            print(f"  NOT caught: {problem}")
            failed += 1

    total = len(arguments.runs) + len(paths)
    print(f"{total - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
