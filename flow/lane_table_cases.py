#!/usr/bin/env python3
"""Run the lane table on the bad inputs of tests/cases/lanes, each of which it must fail."""

import argparse
import glob
import os
import subprocess
import sys


def expectation(path):
    for line in open(path):
        words = line.lstrip("# ").rstrip("\n")
        if words.startswith("expect: "):
            return words[len("expect: "):]
    sys.exit(f"{path} names no expected failure")


def run_constraints_case(path, name, arguments):
    # Apply the case to a copy of the constraints and time the lanes with it
    copy = os.path.join(arguments.work, name + ".sdc")
    patched = subprocess.run(["patch", "-s", "-o", copy, arguments.sdc, path], capture_output=True, text=True)
    if patched.returncode != 0:
        return None, f"the case does not apply to {arguments.sdc}: {(patched.stdout + patched.stderr).strip()}"
    result = subprocess.run(["make", "--no-print-directory", "-f", "flow/flow.mk", "flow-lane-table",
                             f"FLOW_LANE_SDC={copy}", f"FLOW_LANE_NAME=lanes_case_{name}"],
                            capture_output=True, text=True)
    return result, None


def run_report_case(path, name, arguments):
    # Merge the report as both corners: the slow one is read first
    table = os.path.join(arguments.work, name + ".txt")
    result = subprocess.run([sys.executable, "flow/lane_table.py", "--stage", "case", "--commit", "case",
                             "--slow", path, "--fast", path, "--out", table], capture_output=True, text=True)
    return result, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases/lanes")
    parser.add_argument("--sdc", default="constraints/cioa_func.sdc")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    # Write the copies behind the build link, since patch writes through no link
    arguments.work = os.path.realpath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)

    paths = sorted(glob.glob(os.path.join(arguments.cases, "*.patch")) + glob.glob(os.path.join(arguments.cases, "*.rpt")))
    if not paths:
        print(f"FAIL no cases in {arguments.cases}")
        return 1

    missed = 0
    for path in paths:
        name, kind = os.path.splitext(os.path.basename(path))
        expect = expectation(path)
        print(f"case {name}: expecting FAIL ... {expect}", flush=True)
        run = run_constraints_case if kind == ".patch" else run_report_case
        result, problem = run(path, name, arguments)
        if problem:
            print(f"  NOT caught: {problem}")
            missed += 1
            continue
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode != 0 and any(expect in line for line in failures):
            print(f"  failed as expected: {failures[0]}")
        else:
            print(f"  NOT caught: exit {result.returncode}, {failures or 'no FAIL line'}")
            missed += 1
    print(f"{missed} of {len(paths)} cases not caught" if missed else f"Every one of {len(paths)} bad inputs was caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
