#!/usr/bin/env python3
"""Sustained workload of acs_tb over a set of seeds, outside sign-off."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

CELL_MODELS = "sim/cells/asap7_cells.sv"


def fail(message):
    print(f"WORKLOAD SEEDS FAIL: {message}")
    sys.exit(1)


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build/checks/workload_seeds")
    parser.add_argument("--seeds", default="1-100", help="for example 1-100 or 7,9,15")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=120, help="seconds per seed")
    args = parser.parse_args()

    # Each seed's line shows as it finishes, also when the output goes to a log.
    sys.stdout.reconfigure(line_buffering=True)

    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build)
    seeds = seed_list(args.seeds)
    if shutil.which("verilator") is None:
        fail("verilator is not installed")

    # Sources as sign-off builds them, with our own models of the kit cells
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    macros = sorted(os.path.join("sim/macros", name) for name in os.listdir(os.path.join(root, "sim/macros")))
    sources = [CELL_MODELS] + macros + design["files"] + bench["files"]

    # Build
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", os.path.join(build, "obj"), "-o", "bench",
               "-Irtl", "-Itb", "-j", str(args.jobs), "-CFLAGS", "-O1"] + sources
    with open(os.path.join(build, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"the bench did not build, see {build}/build.log")
    binary = os.path.join(build, "obj", "bench")

    # One run a seed
    print(f"{'Seed':>4}  {'Per kcycle':>10}  {'Bubbles':>7}  {'First bubble':>12}  Verdict")
    rates = {}
    missed = []
    for seed in seeds:
        log_name = os.path.join(build, f"seed{seed}.log")
        run = [binary, "+verilator+seed+1", "+test=workload", f"+seed={seed}", f"+period_ns={period_ns}"]
        try:
            result = subprocess.run(run, cwd=root, capture_output=True, text=True, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            print(f"{seed:>4}  {'none':>10}  {'none':>7}  {'':>12}  timed out after {args.timeout} s")
            missed.append(seed)
            continue
        output = result.stdout + result.stderr
        with open(log_name, "w") as log:
            log.write(output)
        rate = re.search(r"^FIGURE dispatch_per_kcycle (\d+)$", output, re.M)
        bubbles = re.search(r"^FIGURE workload_bubbles (\d+)$", output, re.M)
        first = re.search(r"^dispatch bubble at .* ns, (\d+) cycles after the lead-in$", output, re.M)
        passed = result.returncode == 0 and re.search(r"^BENCH PASS$", output, re.M) and "BENCH FAIL" not in output
        if rate is None or bubbles is None:
            print(f"{seed:>4}  {'none':>10}  {'none':>7}  {'':>12}  no figure, see {log_name}")
            missed.append(seed)
            continue
        rates[seed] = int(rate.group(1))
        verdict = "pass" if passed else "FAIL"
        if verdict == "FAIL":
            missed.append(seed)
        where = first.group(1) if first else ""
        print(f"{seed:>4}  {rates[seed]:>10}  {bubbles.group(1):>7}  {where:>12}  {verdict}")

    if rates:
        print(f"FIGURE dispatch_per_kcycle_min {min(rates.values())}")
    if missed:
        fail(f"{len(missed)} of {len(seeds)} seeds missed: {', '.join(str(seed) for seed in missed)}")
    print(f"WORKLOAD SEEDS PASS: {len(seeds)} seeds, every one at one dispatch per cycle without a bubble")


if __name__ == "__main__":
    main()
