#!/usr/bin/env python3
"""Bench runs that the ECO bench patches add, on one ECO revision's patched sources."""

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


def run_one(binary, root, logs, number, entry, period_ns, timeout):
    log_name = os.path.join(logs, f"run{number}.log")
    command = [binary, "+verilator+seed+1"] + entry.split() + [f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or b""
        with open(log_name, "w") as log:
            log.write(partial.decode(errors="replace") if isinstance(partial, bytes) else partial)
        return f"timed out after {timeout} s", log_name
    output = result.stdout + result.stderr
    with open(log_name, "w") as log:
        log.write(output)
    failures = [line for line in output.splitlines() if "BENCH FAIL" in line]
    lines = [line for line in result.stdout.splitlines() if line.strip() and not VERILATOR_REPORT.match(line)]
    if any(re.search(r"BENCH FAIL .*no test named", line) for line in failures):
        return "missing from the bench", log_name
    if failures:
        return failures[0].strip(), log_name
    if not lines or lines[-1].strip() != "BENCH PASS":
        last = lines[-1].strip() if lines else "no output"
        return f"exit {result.returncode}, last line not BENCH PASS: {last}", log_name
    if result.returncode != 0:
        return f"BENCH PASS but exit {result.returncode}", log_name
    return None, log_name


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

    # Sources as workload_seeds.py builds them
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    timeout = args.timeout or bench["seconds"]
    macros = sorted(os.path.join("sim/macros", name) for name in os.listdir(os.path.join(root, "sim/macros")))
    sources = [CELL_MODELS] + macros + design["files"] + bench["files"]

    # Compiled at -O0, because -O1 takes about seven times the compile time
    # and these runs take a few seconds each even so.
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", os.path.join(build, "obj"), "-o", "bench",
               "-Irtl", "-Itb", "-CFLAGS", "-O0"] + sources

    # The build is kept while its sources and command stay the same, so the
    # self-test can reuse the check's bench.
    binary = os.path.join(build, "obj", "bench")
    stamp = os.path.join(build, "sources.sha256")
    digest = source_digest(root, command)
    current = os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == digest
    if current:
        print(f"{args.revision}: bench build is current")
    else:
        shutil.rmtree(build, ignore_errors=True)
        os.makedirs(build)
        start = time.monotonic()
        with open(os.path.join(build, "build.log"), "w") as log:
            result = subprocess.run(command + ["-j", str(args.jobs)], cwd=root, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.isfile(binary):
            fail(f"the {args.revision} bench did not build, see {build}/build.log")
        with open(stamp, "w") as handle:
            handle.write(digest + "\n")
        print(f"{args.revision}: bench built in {time.monotonic() - start:.0f} s")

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
