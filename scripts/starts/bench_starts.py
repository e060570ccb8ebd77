#!/usr/bin/env python3
"""Bench runs of acs on RTL from all-ones and random start states."""

import argparse
import json
import os
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import bench_build


def fail(message):
    print(f"STARTS FAIL: {message}")
    sys.exit(1)


# "ones" sets every variable and memory bit to 1, a number N gives Verilator's
# random values from seed N, and "zeros" the start of sign-off's bench. Each
# is applied before time 0, so the resets that each run applies start from it.
def start_plusargs(start):
    if start == "zeros":
        return ["+verilator+rand+reset+0", "+verilator+seed+1"]
    if start == "ones":
        return ["+verilator+rand+reset+1", "+verilator+seed+1"]
    if start.isdigit() and int(start) > 0:
        return ["+verilator+rand+reset+2", f"+verilator+seed+{start}"]
    fail(f"start {start!r} is not zeros, ones or a seed above 0")


def start_name(start):
    if start in ("zeros", "ones"):
        return f"all {start}"
    return f"random seed {start}"


def run_one(binary, root, logs, number, start, entry, period_ns, timeout):
    log_name = os.path.join(logs, f"run{number}.log")
    command = [binary] + start_plusargs(start) + entry.split() + [f"+period_ns={period_ns}"]
    began = time.monotonic()
    problem, _ = bench_build.run(command, root, log_name, timeout)
    return problem, log_name, time.monotonic() - began


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="checkout whose design.json, RTL and bench are built")
    parser.add_argument("--build", default="build/checks/starts")
    parser.add_argument("--starts", default="ones,1,2,3", help="zeros, ones, and seeds of random starts")
    parser.add_argument("--runs", action="append", help="plusargs of one run, by default every run of design.json")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs, and runs at once")
    parser.add_argument("--timeout", type=int, default=300, help="seconds per run")
    args = parser.parse_args()

    sys.stdout.reconfigure(line_buffering=True)

    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build)
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    try:
        with open(os.path.join(root, "design.json")) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"design.json cannot be read: {error}")
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    entries = args.runs or bench["plusargs"]
    starts = [start for start in args.starts.split(",") if start]
    if not entries or not starts:
        fail("no run or no start to simulate")
    for start in starts:
        start_plusargs(start)

    # At -O0, as the ECO runs are built
    sources = bench_build.sources(root, design)
    for source in sources:
        if not os.path.isfile(os.path.join(root, source)):
            fail(f"missing source {source}")
    command = bench_build.command(design, build, "-O0") + sources
    binary = bench_build.build(root, build, command, args.jobs, "starts")
    if binary is None:
        fail(f"the bench did not build, see {build}/build.log")

    # Every run from every start, side by side
    logs = os.path.join(build, "logs")
    shutil.rmtree(logs, ignore_errors=True)
    os.makedirs(logs)
    jobs = [(start, entry) for start in starts for entry in entries]
    began = time.monotonic()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_one, binary, root, logs, number, start, entry, period_ns, args.timeout)
                   for number, (start, entry) in enumerate(jobs)]
        results = [future.result() for future in futures]
    print(f"{len(jobs)} runs in {time.monotonic() - began:.0f} s")

    failed = 0
    for (start, entry), (problem, log_name, seconds) in zip(jobs, results):
        if problem is None:
            print(f"STARTS RUN PASS: {start_name(start)}, {entry} ({seconds:.1f} s)")
        else:
            failed += 1
            print(f"STARTS RUN FAIL: {start_name(start)}, {entry}: {problem} (log {log_name})")
    summary = f"{len(entries)} runs from {len(starts)} starts ({', '.join(start_name(start) for start in starts)})"
    if failed:
        fail(f"{failed} of {len(jobs)} runs failed, {summary}")
    print(f"STARTS PASS: {summary}")


if __name__ == "__main__":
    main()
