#!/usr/bin/env python3
"""Bench runs that the ECO bench patches add, on one ECO revision's patched sources."""

import argparse
import json
import os
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import bench_build


def fail(message):
    print(f"ECO RUNS FAIL: {message}")
    sys.exit(1)


# An entry starts in the first column with its plusargs, and its description
# follows after two or more spaces or on indented lines.
def read_runs(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("+"):
                entries.append(re.split(r"\s{2,}", line.strip())[0])
    return entries


def run_one(binary, root, logs, number, entry, period_ns, timeout):
    log_name = os.path.join(logs, f"run{number}.log")
    command = [binary, "+verilator+seed+1"] + entry.split() + [f"+period_ns={period_ns}"]
    problem, output = bench_build.run(command, root, log_name, timeout)
    if re.search(r"BENCH FAIL .*no test named", output):
        return "missing from the bench", log_name
    return problem, log_name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", required=True, help="eco1, eco2 or eco")
    parser.add_argument("--source", required=True, help="the revision's patched sources, build/eco/REV/src")
    parser.add_argument("--runs", nargs="+", required=True, help="runs lists of the revision's ECOs")
    parser.add_argument("--build", required=True)
    parser.add_argument("--logs", help="run logs, by default in the build folder")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, help="seconds per run, by default the bench's own figure")
    args = parser.parse_args()

    sys.stdout.reconfigure(line_buffering=True)

    root = os.path.abspath(args.source)
    build = os.path.abspath(args.build)
    logs = os.path.abspath(args.logs or os.path.join(build, "logs"))
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    if not os.path.isfile(os.path.join(root, "design.json")):
        fail(f"{root} holds no patched sources, make eco-sources first")

    # Runs listed for the revision
    entries = []
    for path in args.runs:
        if not os.path.isfile(path):
            fail(f"runs list {path} is missing")
        listed = read_runs(path)
        if not listed:
            fail(f"runs list {path} names no run")
        entries.extend(listed)

    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]
    timeout = args.timeout or design["bench"]["seconds"]

    # Compiled at -O0, because -O1 takes about seven times the compile time
    # and these runs take a few seconds each even so. The build is kept for
    # the self-test.
    command = bench_build.command(design, build, "-O0") + bench_build.sources(root, design)
    binary = bench_build.build(root, build, command, args.jobs, args.revision)
    if binary is None:
        fail(f"the {args.revision} bench did not build, see {build}/build.log")

    # Runs side by side
    shutil.rmtree(logs, ignore_errors=True)
    os.makedirs(logs)
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, root, logs, number, entry, period_ns, timeout)
                   for number, entry in enumerate(entries)]
        results = [future.result() for future in futures]

    print(f"{args.revision}: {len(entries)} runs in {time.monotonic() - start:.0f} s")

    failed = 0
    for entry, (problem, log_name) in zip(entries, results):
        if problem is None:
            print(f"ECO RUN PASS: {args.revision} {entry}")
        else:
            failed += 1
            print(f"ECO RUN FAIL: {args.revision} {entry}: {problem} (log {log_name})")
    if failed:
        fail(f"{args.revision}: {failed} of {len(entries)} runs failed")
    print(f"ECO RUNS PASS: {args.revision}, {len(entries)} runs")


if __name__ == "__main__":
    main()
