#!/usr/bin/env python3
"""Sustained workloads of acs_tb over a set of seeds, outside sign-off."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import bench_build

# figure of each bench run and what every seed must give
WORKLOADS = {
    "workload": {
        "figure": "dispatch_per_kcycle",
        "releases": "one-beat",
        "target": "one dispatch per cycle without a bubble",
    },
    "two_beat": {
        "figure": "two_beat_dispatch_per_kcycle",
        "releases": "two-beat",
        "target": "600 dispatches in the 1,200-cycle window, 500 per kcycle",
    },
}


def fail(message):
    print(f"WORKLOAD SEEDS FAIL: {message}")
    sys.exit(1)


def seed_list(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


def run_seed(root, build, binary, test, seed, period_ns, timeout):
    log_name = os.path.join(build, f"{test}_seed{seed}.log")
    run = [binary, "+verilator+seed+1", f"+test={test}", f"+seed={seed}", f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(run, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return {"seed": seed, "note": f"timed out after {timeout} s"}
    output = result.stdout + result.stderr
    with open(log_name, "w") as log:
        log.write(output)

    figure = re.search(rf"^FIGURE {WORKLOADS[test]['figure']} (\d+)$", output, re.M)
    if figure is None:
        return {"seed": seed, "note": f"no figure, see {log_name}"}
    passed = result.returncode == 0 and re.search(r"^BENCH PASS$", output, re.M) and "BENCH FAIL" not in output
    outcome = {"seed": seed, "rate": int(figure.group(1)), "passed": bool(passed), "note": ""}
    if test == "workload":
        bubbles = re.search(r"^FIGURE workload_bubbles (\d+)$", output, re.M)
        first = re.search(r"^dispatch bubble at .* ns, (\d+) cycles after the lead-in$", output, re.M)
        outcome["bubbles"] = bubbles.group(1) if bubbles else "none"
        outcome["first"] = first.group(1) if first else ""
    else:
        window = re.search(r"^two-beat window: (\d+) dispatches in (\d+) cycles$", output, re.M)
        outcome["window"] = window.group(1) if window else "none"
    if not passed:
        outcome["note"] = f"see {log_name}"
    return outcome


def print_header(test):
    if test == "workload":
        print(f"{'Seed':>4}  {'Per kcycle':>10}  {'Bubbles':>7}  {'First bubble':>12}  Verdict")
    else:
        print(f"{'Seed':>4}  {'Per kcycle':>10}  {'Window':>6}  Verdict")


def print_row(test, outcome):
    seed = outcome["seed"]
    if "rate" not in outcome:
        if test == "workload":
            print(f"{seed:>4}  {'none':>10}  {'none':>7}  {'':>12}  FAIL, {outcome['note']}")
        else:
            print(f"{seed:>4}  {'none':>10}  {'none':>6}  FAIL, {outcome['note']}")
        return
    verdict = "pass" if outcome["passed"] else f"FAIL, {outcome['note']}"
    if test == "workload":
        print(f"{seed:>4}  {outcome['rate']:>10}  {outcome['bubbles']:>7}  {outcome['first']:>12}  {verdict}")
    else:
        print(f"{seed:>4}  {outcome['rate']:>10}  {outcome['window']:>6}  {verdict}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--build", default="build/checks/workload_seeds")
    parser.add_argument("--seeds", default="1-100", help="for example 1-100 or 7,9,15")
    parser.add_argument("--tests", default="workload,two_beat", help="bench tests to run for every seed")
    parser.add_argument("--jobs", type=int, default=3, help="build jobs, and bench runs at once")
    parser.add_argument("--timeout", type=int, default=120, help="seconds per run")
    args = parser.parse_args()

    # Each seed's line shows as it finishes, also when the output goes to a log.
    sys.stdout.reconfigure(line_buffering=True)

    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build)
    seeds = seed_list(args.seeds)
    tests = [test for test in args.tests.split(",") if test]
    for test in tests:
        if test not in WORKLOADS:
            fail(f"no workload named {test}, only {', '.join(WORKLOADS)}")
    if shutil.which("verilator") is None:
        fail("verilator is not installed")

    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    period_ns = design["clocks"][0]["period_ns"]

    # Build
    command = bench_build.command(design, build, "-O1") + bench_build.sources(root, design)
    binary = bench_build.build(root, build, command, args.jobs, "workload")
    if binary is None:
        fail(f"the bench did not build, see {build}/build.log")

    # One run a seed and test. A run that times out, fails or prints no figure misses.
    verdicts = []
    for test in tests:
        settings = WORKLOADS[test]
        print(f"\n+test={test}, {settings['releases']} releases, seeds {args.seeds}")
        print_header(test)
        rates = {}
        missed = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            runs = [pool.submit(run_seed, root, build, binary, test, seed, period_ns, args.timeout) for seed in seeds]
            for run in runs:
                outcome = run.result()
                print_row(test, outcome)
                if "rate" in outcome:
                    rates[outcome["seed"]] = outcome["rate"]
                if "rate" not in outcome or not outcome["passed"]:
                    missed.append(outcome["seed"])
        if rates:
            print(f"FIGURE {settings['figure']}_min {min(rates.values())}")
        if missed:
            verdicts.append(f"WORKLOAD SEEDS FAIL: {test}, {len(missed)} of {len(seeds)} seeds missed: "
                            f"{', '.join(str(seed) for seed in missed)}")
        else:
            verdicts.append(f"WORKLOAD SEEDS PASS: {test}, {len(seeds)} seeds, every one at {settings['target']}")

    print()
    for verdict in verdicts:
        print(verdict)
    if any(verdict.startswith("WORKLOAD SEEDS FAIL") for verdict in verdicts):
        sys.exit(1)


if __name__ == "__main__":
    main()
