#!/usr/bin/env python3
"""Four-state reset check of acs from RTL, in Icarus."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

HARNESS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "acs_fourstate.sv")
KIT_CELLS = ("DFFASRHQNx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R")


def fail(message):
    print(f"FOURSTATE FAIL: {message}")
    sys.exit(1)


def kit_model():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    found = glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v"))
    if len(found) != 1:
        fail(f"expected one sequential cell model under {flow_home}, found {len(found)}")
    text = open(found[0]).read()
    for cell in KIT_CELLS:
        if not re.search(rf"^module {cell}\b", text, re.M):
            fail(f"{found[0]} has no model of {cell}")
    return found[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="checkout whose design.json and RTL are read")
    parser.add_argument("--build", default="build/checks/fourstate")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    # Sources
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    try:
        design = json.load(open(os.path.join(root, "design.json")))
    except (OSError, ValueError) as error:
        fail(f"design.json cannot be read: {error}")
    if design.get("top") != "acs":
        fail(f"design.json names top {design.get('top')}, the harness is written for acs")
    sources = [os.path.join(root, name) for name in design["files"]]
    sources += sorted(glob.glob(os.path.join(root, "sim/macros/*.sv")))
    sources += [kit_model(), HARNESS]
    for source in sources:
        if not os.path.isfile(source):
            fail(f"missing source {source}")

    # Build
    image = os.path.join(build, "acs_fourstate.vvp")
    compile_log = os.path.join(build, "compile.log")
    command = ["iverilog", "-g2012", "-s", "acs_fourstate", "-o", image] + sources
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=build)
    if result.returncode != 0:
        errors = [line for line in open(compile_log) if "error" in line]
        for line in errors[:20]:
            print(line.rstrip())
        fail(f"Icarus could not build the harness ({len(errors)} error lines, {compile_log})")

    # Simulate
    sim_log = os.path.join(build, "simulation.log")
    try:
        with open(sim_log, "w") as log:
            result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT,
                                    cwd=build, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation did not end in {args.timeout} s")
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode} ({sim_log})")

    # Verdict
    unknowns = []
    stalls = []
    done = None
    for line in open(sim_log):
        line = line.rstrip()
        if line.startswith("UNKNOWN "):
            unknowns.append(line)
        elif line.startswith("STALL ") or line.startswith("FOURSTATE TIMEOUT"):
            stalls.append(line)
        elif line.startswith("FOURSTATE DONE "):
            done = re.match(r"FOURSTATE DONE core_checks (\d+) ring_checks (\d+) unknowns (\d+)$", line)
            if done is None:
                fail(f"unparsed summary line: {line}")
        elif "$finish called" in line or line.startswith("VCD info") or not line:
            continue
        else:
            fail(f"unparsed simulation line: {line}")
    if done is None:
        fail(f"the simulation printed no summary ({sim_log})")

    core_checks, ring_checks, total = (int(value) for value in done.groups())
    first = {}
    for line in unknowns:
        name, phase = line[len("UNKNOWN "):].split(", ")[:2]
        first.setdefault((name, phase), line)
    for line in first.values():
        print(line)
    for line in stalls:
        print(line)
    summary = f"{core_checks} core and {ring_checks} ring cycles checked, {total} unknown outputs"
    if total or stalls:
        fail(summary + (f", {len(stalls)} stalled steps" if stalls else ""))
    if core_checks < 1000 or ring_checks < 100:
        fail(summary + ", fewer cycles than the sequence needs")
    print(f"FOURSTATE PASS: {summary}")


if __name__ == "__main__":
    main()
