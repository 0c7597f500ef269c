#!/usr/bin/env python3
"""Run flow/model_sdc.py on the bad constraints of tests/cases/model_sdc, each of which it must fail."""

import argparse
import glob
import os
import subprocess
import sys


def bad_constraints(case, good):
    # The expected failure and the constraints that the case's edits make
    expect, edits, old = None, [], None
    for line in open(case):
        line = line.rstrip("\n")
        if line.startswith("expect: "):
            expect = line[len("expect: "):]
        elif line.startswith("append: "):
            edits.append(("append", line[len("append: "):], None))
        elif line.startswith("old: "):
            old = line[len("old: "):]
        elif line.startswith("new: ") and old is not None:
            edits.append(("replace", old, line[len("new: "):]))
        elif line.startswith("drop: "):
            edits.append(("drop", line[len("drop: "):], None))
    text = good
    for kind, first, second in edits:
        if kind == "append":
            text += first + "\n"
        elif kind == "replace":
            if first not in text:
                return expect, None
            text = text.replace(first, second)
        else:
            kept = [line for line in text.splitlines(True) if not line.startswith(first)]
            if len(kept) == len(text.splitlines(True)):
                return expect, None
            text = "".join(kept)
    return expect, (text if edits else None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases/model_sdc")
    parser.add_argument("--sdc", required=True, help="the good flat functional constraints")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    paths = sorted(glob.glob(os.path.join(arguments.cases, "*.case")))
    if not paths:
        print(f"FAIL no cases in {arguments.cases}")
        return 1
    try:
        good = open(arguments.sdc).read()
    except OSError as error:
        print(f"FAIL the good constraints could not be read: {error}")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    missed = 0
    for path in paths:
        name = os.path.splitext(os.path.basename(path))[0]
        expect, text = bad_constraints(path, good)
        if not expect or text is None:
            print(f"case {name}: NOT caught: no expected failure, or an edit that does not apply")
            missed += 1
            continue
        bad = os.path.join(arguments.work, f"{name}.sdc")
        with open(bad, "w") as out:
            out.write(text)
        result = subprocess.run([sys.executable, "flow/model_sdc.py", bad,
                                 "--model", os.path.join(arguments.work, f"{name}_model.sdc"),
                                 "--drivers", os.path.join(arguments.work, f"{name}_drivers.sdc")],
                                capture_output=True, text=True)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode != 0 and any(expect in line for line in failures):
            print(f"case {name}: failed as expected: {failures[0]}")
        else:
            print(f"case {name}: NOT caught: exit {result.returncode}, {failures or 'no FAIL line'}")
            missed += 1
    print(f"{missed} of {len(paths)} cases not caught" if missed else f"Every one of {len(paths)} bad inputs was caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
