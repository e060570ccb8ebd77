#!/usr/bin/env python3
"""Reset assertion at the gated outputs of a routed level, against its share."""

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
THREADS = 2
SESSION_SECONDS = 3600

# Shares in ps from the Sandalwood-ACS floorplan, "Port budgets": a partition's
# from its reset pin to a gated output, the top's own outputs against their
# output delays, and the top's wire from a partition's gated output. The
# dispatch flags are ANDed with the gated dsp_valid and close with its gate
# flop, so they take its share.
PARTITION_SHARE = {"rst_n": 600, "ring_rst_n": 3000}
TOP_SHARE = {
    "ing_ready": 706,
    "dsp_valid": 536,
    "dsp_unlocked": 536,
    "dsp_error": 536,
    "rel_ready": 536,
    "axi_arvalid": 646,
    "axi_awvalid": 646,
    "axi_wvalid": 646,
    "axi_rready": 646,
    "axi_bready": 646,
    "ring_out_valid": 6000,
}
WIRE_SHARE = {"clk": 326, "ring_clk": 4000}

# Gated outputs of each level by port name, with the reset that closes them
GATED = {
    "acs_order": {
        "lst_credit": "rst_n",
        "ctx_pop": "rst_n",
        "rpl_want": "rst_n",
        "rpl_valid": "rst_n",
        "init_done": "rst_n",
        "ing_hold": "rst_n",
        "ring_out_valid": "ring_rst_n",
    },
    "acs_bank": {
        "ctx_valid": "rst_n",
        "ctx_ready": "rst_n",
        "rpl_grant": "rst_n",
        "lst_valid": "rst_n",
        "evt_credit": "rst_n",
        "rls_credit": "rst_n",
        "ar_valid": "rst_n",
        "aw_valid": "rst_n",
        "w_valid": "rst_n",
        "init_done": "rst_n",
        "ring_out_valid": "ring_rst_n",
    },
    "acs": {name: ("ring_rst_n" if name == "ring_out_valid" else "rst_n") for name in TOP_SHARE},
}
PARTITIONS = ("acs_bank", "acs_order")

LINE = {
    "preset_clear_arcs": re.compile(r"^RESET preset_clear_arcs ([01])$"),
    "outputs": re.compile(r"^RESET outputs (\d+)$"),
    "missing": re.compile(r"^RESET missing (\S+)$"),
    "path": re.compile(r"^RESET path (rst_n|ring_rst_n) (\S+) (-?\d+\.\d) (\S+)$"),
    "wire": re.compile(r"^RESET wire (\S+) (-?\d+\.\d|none) (\S+)$"),
    "done": re.compile(r"^RESET done$"),
}


def fail_now(level, message):
    print(f"RESET FAIL: {message}")
    print(f"RESET FAIL {level}")
    sys.exit(1)


def stale_stages(folder):
    """Stages of the level built after its final database, which is then not of the current netlist."""
    final = os.path.getmtime(os.path.join(folder, "17_final.stamp"))
    later = []
    for name in sorted(os.listdir(folder), key=lambda name: (len(name.split("_")[0]), name)):
        stage, extension = os.path.splitext(name)
        if extension != ".stamp" or stage == "17_final":
            continue
        if stage != "1_synth" and not os.path.isfile(os.path.join(folder, stage + ".odb")):
            continue
        if os.path.getmtime(os.path.join(folder, name)) > final:
            later.append(stage)
    return later


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(GATED))
    parser.add_argument("--flow", required=True, help="build folder of the levels, read only")
    parser.add_argument("--build", required=True)
    parser.add_argument("--case", help="test case that changes the shares or leaves the preset arcs off")
    args = parser.parse_args()
    level = args.level

    # Test case
    case = {}
    if args.case:
        with open(args.case) as handle:
            case = json.load(handle)
        unknown = set(case) - {"share", "preset_arcs"}
        if unknown:
            fail_now(level, f"case {args.case} has unknown keys {sorted(unknown)}")
    share_by_reset = dict(PARTITION_SHARE, **case.get("share", {}))

    # Inputs, which must be the level's current routed database
    folder = os.path.join(args.flow, level)
    odb = os.path.join(folder, "17_final.odb")
    spef = os.path.join(folder, "17_final.spef")
    for path in (odb, spef, os.path.join(folder, "17_final.stamp")):
        if not os.path.isfile(path):
            fail_now(level, f"{level} not routed: {path} is missing")
    later = stale_stages(folder)
    if later:
        fail_now(level, f"{level} not routed from its current netlist: {', '.join(later)} built after 17_final")
    if level == "acs":
        for block in PARTITIONS:
            view = os.path.join(args.flow, block, f"{block}_slow.lib")
            if not os.path.isfile(view):
                fail_now(level, f"{block} has no slow view at {view}")

    # Timing session
    os.makedirs(args.build, exist_ok=True)
    log = os.path.join(args.build, "reset_assertion.log")
    partition_outputs = " ".join(f"{block} {{{' '.join(GATED[block])}}}" for block in PARTITIONS) if level == "acs" else ""
    environment = dict(os.environ,
                       RESET_ROOT=ROOT, RESET_LEVEL=level, RESET_FLOW=args.flow, RESET_ODB=odb, RESET_SPEF=spef,
                       RESET_THREADS=str(THREADS), RESET_PRESET_ARCS=str(case.get("preset_arcs", 1)),
                       RESET_PARTITION_OUTPUTS=partition_outputs)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS),
                                 os.path.join(ROOT, "scripts/reset/reset_assertion.tcl")],
                                cwd=args.build, env=environment, capture_output=True, text=True,
                                timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        fail_now(level, f"the timing session ran past {SESSION_SECONDS} s")
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail_now(level, f"openroad exit {result.returncode} (see {log})")

    # Lines of the session
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        fail_now(level, f"{len(errors)} error lines, the first: {errors[0]}")
    found = {name: [] for name in LINE}
    for line in result.stdout.splitlines():
        if not line.startswith("RESET "):
            continue
        for name, pattern in LINE.items():
            match = pattern.match(line)
            if match:
                found[name].append(match.groups())
                break
        else:
            fail_now(level, f"line not understood: {line}")
    if len(found["done"]) != 1:
        fail_now(level, f"the session did not finish (see {log})")
    if found["preset_clear_arcs"] != [("1",)]:
        print("RESET FAIL: preset and clear arcs are not enabled in the timer")
    if found["missing"]:
        print(f"RESET FAIL: {level} has no port {', '.join(name for name, in found['missing'])}")

    # Worst path of each group against its share
    failures = bool(found["missing"]) or found["preset_clear_arcs"] != [("1",)]
    worst = {}
    for reset, port, delay, arc in found["path"]:
        group = group_of(port)
        if group not in GATED[level]:
            print(f"RESET FAIL: {reset} reaches {port}, which is not a gated output of {level}")
            failures = True
            continue
        if arc == "none":
            print(f"RESET FAIL: {reset} reaches {port} through no set or clear pin")
            failures = True
            continue
        if GATED[level][group] != reset:
            continue
        if group not in worst or float(delay) > worst[group][0]:
            worst[group] = (float(delay), port, arc)
    for group, reset in GATED[level].items():
        share = TOP_SHARE[group] if level == "acs" else share_by_reset[reset]
        if level == "acs" and group in case.get("share", {}):
            share = case["share"][group]
        if group not in worst:
            print(f"RESET FAIL: {group:15s} {reset:10s} no path through a gate flop's set pin")
            failures = True
            continue
        delay, port, arc = worst[group]
        verdict = "PASS" if delay <= share else "FAIL"
        failures |= verdict == "FAIL"
        print(f"RESET {verdict}: {group:15s} {reset:10s} {delay:7.1f} ps of {share:5d}  at {port} through {arc}")

    # The top's wire from each partition's gated outputs
    if level == "acs":
        wires = found["wire"]
        if not wires:
            print("RESET FAIL: no partition output of the top was found")
            failures = True
        by_group = {}
        for pin, delay, end in wires:
            if delay == "none":
                print(f"RESET FAIL: {pin} reaches no flop or partition pin")
                failures = True
                continue
            instance, port = pin.rsplit("/", 1)
            group = re.sub(r"\d+$", "", instance) + "/" + group_of(port)
            if group not in by_group or float(delay) > by_group[group][0]:
                by_group[group] = (float(delay), pin, end)
        for group, (delay, pin, end) in sorted(by_group.items()):
            clock = "ring_clk" if group.endswith("/ring_out_valid") else "clk"
            wire_share = case.get("share", {}).get("wire", WIRE_SHARE[clock])
            verdict = "PASS" if delay <= wire_share else "FAIL"
            failures |= verdict == "FAIL"
            print(f"RESET {verdict}: wire {group:20s} {delay:7.1f} ps of {wire_share:5d}  from {pin} to {end}")

    print(f"RESET {'FAIL' if failures else 'PASS'} {level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
