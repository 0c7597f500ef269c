#!/usr/bin/env python3
"""Run the floorplan check on the bad inputs of tests/cases, each of which it must fail."""

import argparse
import glob
import os
import re
import subprocess
import sys


def edit_def(text, words):
    kind, name = words[0], words[1]
    escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]")) if kind == "component" else re.escape(name)
    if kind == "component" and words[2] == "orient":
        pattern = r"(- %s \S+ .*?\+ (?:PLACED|FIXED)\s*\(\s*-?\d+\s+-?\d+\s*\)\s*)(\S+)" % escaped
        text, count = re.subn(pattern, r"\g<1>" + words[3], text, count=1)
    elif kind == "pin" and words[2] == "x":
        pattern = r"(- %s \+ NET .*?\+ (?:PLACED|FIXED)\s*\(\s*)(-?\d+)" % escaped
        text, count = re.subn(pattern, r"\g<1>" + words[3], text, count=1, flags=re.S)
    else:
        sys.exit(f"unknown edit: {' '.join(words)}")
    if count != 1:
        sys.exit(f"edit found nothing to change: {' '.join(words)}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--work", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    with open(arguments.placed) as handle:
        placed = handle.read()
    with open("flow/config.mk") as handle:
        config = handle.read()

    failures = 0
    for path in sorted(glob.glob(os.path.join(arguments.cases, "*.case"))):
        name = os.path.splitext(os.path.basename(path))[0]
        expect = None
        design, settings = placed, config
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "expect:":
                expect = words[1]
            elif words[0] == "def":
                design = edit_def(design, words[1:])
            elif words[0] == "config":
                settings, count = re.subn(r"(export\s+%s\s*[:?]?=\s*)\S+" % words[1], r"\g<1>" + words[2], settings)
                if count != 1:
                    sys.exit(f"{name}: flow/config.mk sets no {words[1]}")

        placed_path = os.path.join(arguments.work, name + ".def")
        config_path = os.path.join(arguments.work, name + ".mk")
        with open(placed_path, "w") as handle:
            handle.write(design)
        with open(config_path, "w") as handle:
            handle.write(settings)
        print(f"case {name}: expecting {expect} to fail", flush=True)
        result = subprocess.run([sys.executable, "flow/check_floorplan.py", "--floorplan", arguments.floorplan,
                                 "--placed", placed_path, "--config", config_path, "--lef", *arguments.lef],
                                capture_output=True, text=True)
        failed = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL")]
        if result.returncode != 0 and expect in failed:
            print(f"  failed as expected: {', '.join(failed)}")
        else:
            print(f"  NOT caught: exit {result.returncode}, failed checks {failed}")
            failures += 1
    print(f"{failures} cases not caught" if failures else "Every bad input was caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
