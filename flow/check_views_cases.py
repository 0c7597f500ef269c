#!/usr/bin/env python3
"""Run the view check on the bad inputs of tests/cases/views, each of which it must fail."""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys


def read_case(path):
    # An expected failure, the check that must give it, and the edits that
    # make the bad views
    expect, check, edits = None, "views", []
    for line in open(path):
        line = line.rstrip("\n")
        if line.startswith("expect: "):
            expect = line[len("expect: "):]
        elif line.startswith("check: "):
            check = line[len("check: "):].strip()
        elif line.startswith(("replace: ", "regex: ")):
            kind, _, view = line.partition(": ")
            edits.append([kind, view.strip(), None, None])
        elif line.startswith("old: ") and edits:
            edits[-1][2] = line[len("old: "):]
        elif line.startswith("new: ") and edits:
            edits[-1][3] = line[len("new: "):]
        elif line.startswith("remove: "):
            edits.append(["remove", line[len("remove: "):].strip(), None, None])
        elif line.startswith("shift: "):
            view, pin, timing_type, delay = line[len("shift: "):].split()
            edits.append(["shift", view, (pin, timing_type), float(delay)])
    return expect, check, edits


def shift_arc(text, pin, timing_type, delay):
    # Add a delay to every value of one timing group of one pin
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    following = re.compile(r'^\s*(pin|bus)\(', re.M).search(text, start + 1)
    end = following.start() if following else len(text)
    group = text.find(f"timing_type : {timing_type};", start, end)
    if group < 0:
        return None
    close = text.find("timing()", group, end)
    close = end if close < 0 else close

    def shifted(match):
        numbers = [f"{float(value) + delay:g}" for value in match.group(1).split(",")]
        return f'"{",".join(numbers)}"'

    body = re.sub(r'"([-0-9.e,]+)"', shifted, text[group:close])
    return text[:group] + body + text[close:]


def make_views(case_views, views, edits):
    # Link every good view, and copy the ones that a case edits
    shutil.rmtree(case_views, ignore_errors=True)
    os.makedirs(case_views)
    for name in os.listdir(views):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(case_views, name))
    for kind, view, old, new in edits:
        target = os.path.join(case_views, view)
        if not os.path.lexists(target):
            return f"there is no view {view} to edit"
        text = None if kind == "remove" else open(target).read()
        os.remove(target)
        if kind == "replace":
            if not old or new is None:
                return f"the edit of {view} has no old or no new text"
            if old not in text:
                return f"{view} has no text '{old}'"
            text = text.replace(old, new)
        elif kind == "regex":
            if not old or new is None:
                return f"the edit of {view} has no pattern or no new text"
            text, count = re.subn(old, new, text, count=1)
            if not count:
                return f"{view} has no match of '{old}'"
        elif kind == "shift":
            text = shift_arc(text, *old, new)
            if text is None:
                return f"{view} has no timing group {old[1]} at the pin {old[0]}"
        if text is not None:
            open(target, "w").write(text)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases/views")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--obstructions", nargs="+", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--model-block", required=True, help="the block's figures of the model check's last run")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--clock-reports", nargs=2, metavar=("SLOW", "FAST"),
                        help="the clock reports of the final stage, for the clock cases")
    arguments = parser.parse_args()

    paths = sorted(glob.glob(os.path.join(arguments.cases, "*.case")))
    if not paths:
        print(f"FAIL no cases in {arguments.cases}")
        return 1
    if not os.path.isdir(arguments.views):
        print(f"FAIL no views in {arguments.views}: run flow-views first")
        return 1

    missed = 0
    for path in paths:
        name = os.path.splitext(os.path.basename(path))[0]
        expect, check, edits = read_case(path)
        if not expect or not edits or check not in ("views", "model", "clocks"):
            print(f"case {name}: NOT caught: the case names no expected failure, no edit or no known check")
            missed += 1
            continue
        print(f"case {name}: expecting FAIL ... {expect}", flush=True)
        case_views = os.path.join(arguments.work, name)
        problem = make_views(case_views, arguments.views, edits)
        if problem:
            print(f"  NOT caught: {problem}")
            missed += 1
            continue
        if check == "clocks" and not arguments.clock_reports:
            print("  NOT caught: no clock reports given for the clock check")
            missed += 1
            continue
        if check == "views":
            command = [sys.executable, "flow/check_views.py", "--views", case_views, "--tech-lef", arguments.tech_lef,
                       "--layer-map", arguments.layer_map, "--obstructions", *arguments.obstructions]
        elif check == "clocks":
            command = [sys.executable, "flow/check_clock_model.py", "--views", case_views,
                       "--slow", arguments.clock_reports[0], "--fast", arguments.clock_reports[1]]
        else:
            command = [sys.executable, "flow/check_views_model.py", "--views", case_views,
                       "--work", os.path.join(arguments.work, name + "_model"), "--block", arguments.model_block]
            command += [word for corner in arguments.corners for word in ("--corner", corner)]
        result = subprocess.run(command, capture_output=True, text=True)
        failures = [line for line in result.stdout.splitlines() if line.startswith("FAIL")]
        caught = [line for line in failures if expect in line]
        if result.returncode != 0 and caught:
            print(f"  failed as expected: {caught[0]}")
        else:
            print(f"  NOT caught: exit {result.returncode}, {failures or 'no FAIL line'}")
            missed += 1
    print(f"{missed} of {len(paths)} cases not caught" if missed else f"Every one of {len(paths)} bad inputs was caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
