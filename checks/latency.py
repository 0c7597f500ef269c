#!/usr/bin/env python3
# Pipeline latency check

import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

import kit_models

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "checks/latency_tb.sv"
WORK = Path("/var/cache/cioa-build/checks_work/latency")

# Limits in core cycles. A write whose last W beat comes later than two
# cycles after AW may send its header that much later.
LIMITS = {
    "read": 9,
    "write_w0": 9,
    "write_w1": 9,
    "write_w2": 9,
    "write_late": 10,
    "wake_compdata": 6,
    "wake_wrack": 6,
}


def read_case(path, limits):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "expect:":
            continue
        if words[0] != "limit" or len(words) != 3:
            sys.exit(f"{path}: cannot read '{line}'")
        names = limits.keys() if words[1] == "*" else [words[1]]
        for name in names:
            if name not in limits:
                sys.exit(f"{path}: no figure is named {name}")
            limits[name] = int(words[2])


def build(rtl, work, jobs):
    sources = [rtl / name for name in json.loads((rtl / "design.json").read_text())["files"]]
    cells, _ = kit_models.write_library(work / "models", ("R",))
    inputs = [cells, *sources, BENCH]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN",
               "--top-module", "latency_tb", "-Mdir", str(work / "obj"), "-o", "latency_tb",
               *map(str, inputs)]

    # Build again only when a source or the command changed
    digest = hashlib.sha256(" ".join(command).encode())
    for path in inputs:
        digest.update(path.read_bytes())
    stamp = work / "build.stamp"
    binary = work / "obj/latency_tb"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print("bench is up to date", flush=True)
        return binary

    print(f"building the bench in Verilator ({len(sources)} sources)", flush=True)
    start = time.time()
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        errors = [line for line in (work / "build.log").read_text().splitlines() if "%Error" in line]
        print("\n".join(errors[:20]))
        sys.exit(f"FAIL the bench did not build, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"built in {time.time() - start:.0f} s", flush=True)
    return binary


def main():
    parser = argparse.ArgumentParser(description="Measure the request and wake latencies on the RTL.")
    parser.add_argument("--limit", type=int, help="hold every figure to this many cycles")
    parser.add_argument("--case", help="file of 'limit NAME CYCLES' lines, NAME may be *")
    parser.add_argument("--rtl", type=Path, default=ROOT, help="root of design.json and the RTL it lists")
    parser.add_argument("--work", type=Path, default=WORK)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    limits = dict(LIMITS)
    if arguments.case:
        read_case(arguments.case, limits)
    if arguments.limit is not None:
        limits = {name: arguments.limit for name in limits}

    arguments.work.mkdir(parents=True, exist_ok=True)
    binary = build(arguments.rtl.resolve(), arguments.work, min(arguments.jobs, 4))

    # Run the bench, echoing its progress
    print("running the bench", flush=True)
    figures = {}
    bench_errors = []
    process = subprocess.Popen([str(binary)], cwd=arguments.work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    for line in process.stdout:
        line = line.rstrip()
        match = re.match(r"latency_(\w+) (\d+|missing)\s+(.*)", line)
        if match:
            figures[match.group(1)] = (match.group(2), match.group(3))
            continue
        if line.startswith("ERROR"):
            bench_errors.append(line)
        if not line.startswith("- "):
            print(f"  {line}", flush=True)
    process.wait()

    # Judge each figure, a missing one included
    passed = 0
    failed = 0
    for name, limit in limits.items():
        figure, detail = figures.get(name, ("missing", "not reported by the bench"))
        if figure == "missing":
            verdict = "FAIL"
            print(f"latency_{name} missing  limit {limit}  FAIL  ({detail})")
        else:
            verdict = "PASS" if int(figure) <= limit else "FAIL"
            print(f"latency_{name} {figure}  limit {limit}  {verdict}  ({detail})")
        if verdict == "PASS":
            passed += 1
        else:
            failed += 1
    for line in bench_errors:
        print(f"FAIL bench: {line}")
    if process.returncode != 0:
        print(f"FAIL bench exited {process.returncode}")
    print(f"{passed} passed, {failed + len(bench_errors) + (process.returncode != 0)} failed")
    return 0 if failed == 0 and not bench_errors and process.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
