#!/usr/bin/env python3
"""Run the testbench runs that fail on the RTL, the listed misses, and report each verdict."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

from bench_cases import ROOT, build


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="plusargs of each run, quoted")
    parser.add_argument("--work", default=str(ROOT / "build/bench_misses"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    work = Path(os.path.realpath(arguments.work))
    print(f"building the bench in {work}", flush=True)
    try:
        binary, period = build(ROOT, work, arguments.jobs)
    except RuntimeError as error:
        print(f"FAIL {error}")
        return 1

    failed = 0
    for plusargs in arguments.runs:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = work / f"{name}.log"
        print(f"running {plusargs}", flush=True)
        try:
            result = subprocess.run([str(binary), *plusargs.split(), f"+period_ns={period}"], cwd=ROOT,
                                    capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            print(f"FAIL {plusargs}: the run did not finish within 600 s")
            failed += 1
            continue
        log.write_text(result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        errors = [line for line in lines if " ERROR " in line]
        if verdicts and verdicts[-1].startswith("BENCH PASS") and not errors:
            print(f"PASS {plusargs}")
            continue
        failed += 1
        print(f"FAIL {plusargs}: {verdicts[-1] if verdicts else 'no verdict'}, see {log}")
        for line in errors[:6]:
            print(f"  {line}")
    print(f"{len(arguments.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
