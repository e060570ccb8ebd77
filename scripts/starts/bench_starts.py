#!/usr/bin/env python3
"""Bench runs of acs on RTL from all-ones and random start states."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CELL_MODELS = "sim/cells/asap7_cells.sv"

# Verilator's own lines after $finish, which follow the bench's last line
VERILATOR_REPORT = re.compile(r"^- (\S+: Verilog \$finish|S i m u l a t i o n|Verilator: )")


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


def source_digest(root, command):
    digest = hashlib.sha256(" ".join(command).encode())
    for folder in ("rtl", "tb", "sim"):
        for directory, _, names in sorted(os.walk(os.path.join(root, folder))):
            for name in sorted(names):
                path = os.path.join(directory, name)
                digest.update(os.path.relpath(path, root).encode())
                with open(path, "rb") as handle:
                    digest.update(handle.read())
    with open(os.path.join(root, "design.json"), "rb") as handle:
        digest.update(handle.read())
    return digest.hexdigest()


def run_one(binary, root, logs, number, start, entry, period_ns, timeout):
    log_name = os.path.join(logs, f"run{number}.log")
    command = [binary] + start_plusargs(start) + entry.split() + [f"+period_ns={period_ns}"]
    began = time.monotonic()
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or b""
        with open(log_name, "w") as log:
            log.write(partial.decode(errors="replace") if isinstance(partial, bytes) else partial)
        return f"timed out after {timeout} s", log_name, timeout
    seconds = time.monotonic() - began
    output = result.stdout + result.stderr
    with open(log_name, "w") as log:
        log.write(" ".join(command) + "\n" + output)
    failures = [line for line in output.splitlines() if "BENCH FAIL" in line]
    lines = [line for line in result.stdout.splitlines() if line.strip() and not VERILATOR_REPORT.match(line)]
    if failures:
        return failures[0].strip(), log_name, seconds
    if not lines or lines[-1].strip() != "BENCH PASS":
        last = lines[-1].strip() if lines else "no output"
        return f"exit {result.returncode}, last line not BENCH PASS: {last}", log_name, seconds
    if result.returncode != 0:
        return f"BENCH PASS but exit {result.returncode}", log_name, seconds
    return None, log_name, seconds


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

    # Sources as workload_seeds.py builds them, at -O0 as eco_runs.py does
    macros = sorted(os.path.join("sim/macros", name) for name in os.listdir(os.path.join(root, "sim/macros")))
    sources = [CELL_MODELS] + macros + design["files"] + bench["files"]
    for source in sources:
        if not os.path.isfile(os.path.join(root, source)):
            fail(f"missing source {source}")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", os.path.join(build, "obj"), "-o", "bench",
               "-Irtl", "-Itb", "-CFLAGS", "-O0"] + sources

    binary = os.path.join(build, "obj", "bench")
    stamp = os.path.join(build, "sources.sha256")
    digest = source_digest(root, command)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == digest:
        print("bench build is current")
    else:
        shutil.rmtree(build, ignore_errors=True)
        os.makedirs(build)
        began = time.monotonic()
        with open(os.path.join(build, "build.log"), "w") as log:
            result = subprocess.run(command + ["-j", str(args.jobs)], cwd=root, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.isfile(binary):
            fail(f"the bench did not build, see {build}/build.log")
        with open(stamp, "w") as handle:
            handle.write(digest + "\n")
        print(f"bench built in {time.monotonic() - began:.0f} s")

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
