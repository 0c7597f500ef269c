#!/usr/bin/env python3
"""Run the testbench on each bad design in tests/cases/bench, each of which it must fail."""

import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

import kit_models

ROOT = Path(__file__).resolve().parent.parent
COPIED = ["rtl", "tb", "model", "design.json"]
FAST_BUILD = "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"


def header(path):
    fields = {}
    for line in path.read_text().splitlines():
        if line.startswith("--- "):
            break
        key, _, value = line.partition(": ")
        if key in ("run", "expect"):
            fields[key] = value.strip()
    for key in ("run", "expect"):
        if key not in fields:
            sys.exit(f"{path} names no '{key}:' line")
    return fields


def build(root, work, jobs, extra=()):
    """Build the bench of the sources under root in work, with the extra bench files; give the binary and the first clock's period."""
    design = json.loads((root / "design.json").read_text())
    bench = design["bench"]
    sources = [*design["files"], *bench["files"], *extra]
    work.mkdir(parents=True, exist_ok=True)
    cells, _ = kit_models.write_library(work / "models")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN",
               "-MAKEFLAGS", FAST_BUILD, "--top-module", bench["top"], "-Mdir", str(work / "obj"), "-o", "bench",
               str(cells), *sources]

    # Build again only when a source or the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for name in sources:
        digest.update((root / name).read_bytes())
    stamp = work / "build.stamp"
    binary = work / "obj/bench"
    period = float(design["clocks"][0]["period_ns"])
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print("  the bench is up to date", flush=True)
        return binary, period

    stamp.unlink(missing_ok=True)
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in (work / "build.log").read_text().splitlines() if "%Error" in line]
        raise RuntimeError(f"the bench does not build: {errors[0] if errors else 'see ' + str(work / 'build.log')}")
    stamp.write_text(digest.hexdigest())
    return binary, period


def run_case(path, work, jobs, extra=()):
    fields = header(path)
    name = path.stem
    copy = work / name

    # Apply the case to a copy of the sources
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for item in COPIED:
        source = ROOT / item
        if source.is_dir():
            shutil.copytree(source, copy / item)
        else:
            shutil.copy(source, copy / item)
    patched = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(path)], capture_output=True, text=True)
    if patched.returncode != 0:
        return f"the case does not apply: {(patched.stdout + patched.stderr).strip()}"

    # Build and run the bench as the sign-off runs it
    print(f"  building the bench", flush=True)
    start = time.time()
    try:
        binary, period = build(copy, copy, jobs, extra)
    except RuntimeError as error:
        return str(error)
    print(f"  built in {time.time() - start:.0f} s, running {fields['run']}", flush=True)
    command = [str(binary), *fields["run"].split(), f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=copy, capture_output=True, text=True, timeout=600)
    except subprocess.TimeoutExpired:
        return "the run did not finish within 600 s"
    (copy / "run.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if " ERROR " in line]
    if not verdicts:
        return f"the run printed no verdict (exit {result.returncode}), see {copy / 'run.log'}"
    if verdicts[-1].startswith("BENCH PASS"):
        return "the bench passed"
    caught = [line for line in errors if fields["expect"] in line]
    if not caught:
        return f"the bench failed, but not with '{fields['expect']}': {errors[0] if errors else verdicts[-1]}"
    print(f"  failed as expected: {caught[0]}")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default=str(ROOT / "tests/cases/bench"))
    parser.add_argument("--work", default=str(ROOT / "build/bench_cases"))
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    # Build behind the build link, since patch writes through no link
    work = Path(os.path.realpath(arguments.work))
    work.mkdir(parents=True, exist_ok=True)
    paths = sorted(Path(arguments.cases).glob("*.patch"))
    if not paths:
        print(f"FAIL no cases in {arguments.cases}")
        return 1

    missed = 0
    for path in paths:
        print(f"case {path.stem}: expecting BENCH FAIL with '{header(path)['expect']}'", flush=True)
        problem = run_case(path, work, arguments.jobs)
        if problem:
            print(f"  NOT caught: {problem}")
            missed += 1
    if missed:
        print(f"FAIL {missed} of {len(paths)} bad designs not caught")
    else:
        print(f"Every one of {len(paths)} bad designs was caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
