"""Verilator build and verdict of acs_tb outside sign-off."""

import hashlib
import os
import re
import shutil
import subprocess
import time

CELL_MODELS = "sim/cells/asap7_cells.sv"

# Verilator's own lines after $finish, which follow the bench's last line
VERILATOR_REPORT = re.compile(r"^- (\S+: Verilog \$finish|S i m u l a t i o n|Verilator: )")


# Sources as sign-off builds them, with our own models of the kit cells
def sources(root, design):
    macros = sorted(os.path.join("sim/macros", name) for name in os.listdir(os.path.join(root, "sim/macros")))
    return [CELL_MODELS] + macros + design["files"] + design["bench"]["files"]


# Every variable gets its start at run time, from +verilator+rand+reset.
def command(design, build, optimisation):
    bench = design["bench"]
    return ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
            "--top-module", bench["top"], "--Mdir", os.path.join(build, "obj"), "-o", "bench",
            "-Irtl", "-Itb", "-CFLAGS", optimisation]


def source_digest(root, build_command):
    digest = hashlib.sha256(" ".join(build_command).encode())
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


# The build is kept while its sources and command stay the same. Returns the
# binary, or None with the build log left in the build folder.
def build(root, build_folder, build_command, jobs, label):
    binary = os.path.join(build_folder, "obj", "bench")
    stamp = os.path.join(build_folder, "sources.sha256")
    digest = source_digest(root, build_command)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read().strip() == digest:
        print(f"{label}: bench build is current")
        return binary
    shutil.rmtree(build_folder, ignore_errors=True)
    os.makedirs(build_folder)
    began = time.monotonic()
    with open(os.path.join(build_folder, "build.log"), "w") as log:
        result = subprocess.run(build_command + ["-j", str(jobs)], cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        return None
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    print(f"{label}: bench built in {time.monotonic() - began:.0f} s")
    return binary


# One run, its command line and output in its log. Returns the verdict below,
# or the time-out, and the output.
def run(run_command, root, log_name, timeout):
    try:
        result = subprocess.run(run_command, cwd=root, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or b""
        with open(log_name, "w") as log:
            log.write(" ".join(run_command) + "\n")
            log.write(partial.decode(errors="replace") if isinstance(partial, bytes) else partial)
        return f"timed out after {timeout} s", ""
    output = result.stdout + result.stderr
    with open(log_name, "w") as log:
        log.write(" ".join(run_command) + "\n" + output)
    return verdict(result), output


# A run passes only with BENCH PASS as its last line, no BENCH FAIL and exit 0.
# Returns None for a pass, else what went wrong.
def verdict(result):
    output = result.stdout + result.stderr
    failures = [line for line in output.splitlines() if "BENCH FAIL" in line]
    lines = [line for line in result.stdout.splitlines() if line.strip() and not VERILATOR_REPORT.match(line)]
    if failures:
        return failures[0].strip()
    if not lines or lines[-1].strip() != "BENCH PASS":
        last = lines[-1].strip() if lines else "no output"
        return f"exit {result.returncode}, last line not BENCH PASS: {last}"
    if result.returncode != 0:
        return f"BENCH PASS but exit {result.returncode}"
    return None
