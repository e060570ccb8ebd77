#!/usr/bin/env python3
"""Flat timing of the scheduler across its partitions, in OpenSTA."""

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_BUILD = os.path.join(ROOT, "build/flow")
MODES = {"func": "constraints/acs.sdc", "shift": "constraints/acs_shift.sdc"}
CORNERS = ("slow", "fast")
THREADS = 2
SESSION_SECONDS = 3600

# Warnings that a clean run prints, each with its reason
EXPECTED_WARNINGS = {
    # clk and ring_clk are asynchronous and every path between them has a
    # set_max_delay, so their common period is never used.
    "1010": "No common period was found between clocks clk and ring_clk",
}


def fail_now(message):
    print(f"FLAT FAIL: {message}")
    print("FLAT FAIL")
    sys.exit(1)


# Inputs of each level

def final_inputs(level, partition):
    """The final database and SPEF of a level, else a partition's hand-off views."""
    folder = os.path.join(FLOW_BUILD, level)
    odb = os.path.join(folder, "17_final.odb")
    spef = os.path.join(folder, "17_final.spef")
    if partition and not os.path.isfile(odb):
        netlist = os.path.join(folder, "handoff", f"{level}.v")
        handoff_spef = os.path.join(folder, "handoff", f"{level}.spef")
        if os.path.isfile(netlist):
            return {"odb": None, "netlist": netlist, "spef": handoff_spef}
    return {"odb": odb, "netlist": None, "spef": spef}


def dev_inputs(level):
    """While the levels are being routed: the placed bank and top, and the earlier routed order partition in build/dev."""
    if level == "acs_order":
        folder = os.path.join(ROOT, "build/dev")
        return {"odb": os.path.join(folder, "17_final.odb"), "netlist": None,
                "spef": os.path.join(folder, "17_final.spef")}
    return {"odb": os.path.join(FLOW_BUILD, level, "12_detail_place.odb"), "netlist": None, "spef": None}


def write_netlist(odb, netlist, log):
    """Netlist of a database, written again whenever the database is newer."""
    if os.path.isfile(netlist) and os.path.getmtime(netlist) >= os.path.getmtime(odb):
        return
    environment = dict(os.environ, FLAT_ODB=odb, FLAT_NETLIST=netlist)
    script = os.path.join(ROOT, "scripts/flat/netlist.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=900)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail_now(f"openroad could not write the netlist of {odb} (see {log})")


def partition_instances(netlist):
    """Instances of the partitions in the top's netlist, as (instance, level)."""
    found = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(acs_bank|acs_order)\s+(\S+)\s*\(", line)
            if match:
                found.append((match.group(2), match.group(1)))
    return found


# Reading the session's log

def judge(name, text, returncode, groups, with_spef):
    """Figures and failures of one session."""
    failures = []
    figures = {"paths": [], "crossings": [], "latency": [], "references": [], "annotation": {}, "examples": {}}
    if returncode != 0 or "FLAT done" not in text:
        tail = [line for line in text.splitlines() if "Error" in line][:3]
        failures.append(f"{name}: sta stopped early (exit {returncode}) {' | '.join(tail)}")

    in_setup = False
    messages = {}
    for line in text.splitlines():
        if line.startswith("FLAT check_setup"):
            in_setup = line.endswith("begin")
        warning = re.match(r"(Warning|Error)\b\s*(\d*):?\s*(.*)", line.strip())
        if warning and not in_setup:
            kind, number, message = warning.groups()
            if kind == "Warning" and EXPECTED_WARNINGS.get(number, "\0") in message:
                continue
            messages.setdefault(f"{kind} {number}".strip(), set()).add(message)
            continue
        fields = line.split()
        if not fields or fields[0] != "FLAT":
            continue
        if fields[1] == "slack":
            figures[fields[2]] = {"worst": float(fields[3]), "total": float(fields[4]), "failing": int(fields[5])}
        elif fields[1] == "path":
            figures["paths"].append((fields[2], float(fields[3]), fields[4], fields[5]))
        elif fields[1] == "crossing":
            figures["crossings"].append((fields[2], float(fields[3]), fields[4], fields[5]))
        elif fields[1] == "latency":
            figures["latency"].append((fields[2], fields[3], int(fields[4]), *map(float, fields[5:8])))
        elif fields[1] == "annotation":
            figures["annotation"][fields[2]] = tuple(int(one) for one in fields[3:6])
        elif fields[1].endswith("_example"):
            figures["examples"].setdefault((fields[1][:-8], fields[2]), []).append(fields[3])
        elif fields[1] == "reference":
            figures["references"].append((fields[2], fields[3]))
        elif fields[1] == "timing_seconds":
            figures["timing_seconds"] = int(fields[2])

    for key, found in sorted(messages.items()):
        examples = " | ".join(sorted(found)[:3])
        failures.append(f"{name}: {key} in {len(found)} lines, for example {examples}")

    # check_setup prints nothing when the constraints are complete.
    setup = text.split("FLAT check_setup begin", 1)[-1].split("FLAT check_setup end", 1)[0].strip()
    if setup:
        failures.append(f"{name}: check_setup: {' | '.join(setup.splitlines()[:4])}")

    # Every driver of a net must be annotated, across the partition boundaries too.
    for group in groups:
        if group not in figures["annotation"]:
            failures.append(f"{name}: no parasitics coverage reported for {group}")
            continue
        drivers, unannotated, partial = figures["annotation"][group]
        if group not in with_spef:
            failures.append(f"{name}: {group} has no parasitics")
        elif unannotated or partial:
            examples = figures["examples"].get(("unannotated", group), []) + figures["examples"].get(("partial", group), [])
            failures.append(f"{name}: {group} has {unannotated} unannotated and {partial} partly annotated drivers "
                            f"of {drivers} (for example {', '.join(examples)})")

    for check in ("setup", "hold"):
        if check not in figures:
            failures.append(f"{name}: no {check} slack reported")
        elif figures[check]["worst"] < 0:
            failures.append(f"{name}: {check} slack {figures[check]['worst']:.1f} ps, "
                            f"{figures[check]['failing']} failing endpoints")
    return figures, failures


def share(drivers, missing):
    return 100.0 * (drivers - missing) / drivers if drivers else 0.0


def describe(name, figures, minutes):
    lines = [f"== {name} ({minutes:.1f} min)"]
    for check in ("setup", "hold"):
        if check in figures:
            one = figures[check]
            lines.append(f"{check}: worst {one['worst']:.1f} ps, TNS {one['total']:.1f} ps, {one['failing']} failing endpoints")
    for kind, label in (("paths", "path"), ("crossings", "crossing")):
        for check, slack, start, end in figures[kind]:
            lines.append(f"  {label} {check} {slack:8.1f}  {start} -> {end}")
    for clock, group, count, low, mean, high in figures["latency"]:
        lines.append(f"  latency {clock:8} {group:8} {count:6} registers  min {low:6.1f}  mean {mean:6.1f}  max {high:6.1f} ps")
    # Each partition's mean arrival against the top's own registers
    for clock in sorted({one[0] for one in figures["latency"]}):
        means = {one[1]: (one[2], one[4]) for one in figures["latency"] if one[0] == clock}
        if "top" not in means:
            continue
        overall = sum(count * mean for count, mean in means.values()) / sum(count for count, _ in means.values())
        offsets = ", ".join(f"{group} {mean - means['top'][1]:+.1f}" for group, (_, mean) in means.items() if group != "top")
        lines.append(f"  latency {clock}: partitions against the top's own mean: {offsets} ps; "
                     f"mean of every register {overall:.1f} ps, top's own {means['top'][1]:.1f} ps")
    for clock, pin in figures["references"]:
        lines.append(f"  port reference {clock}: {pin}")
    for group, (drivers, unannotated, partial) in figures["annotation"].items():
        lines.append(f"  annotation {group:8} {drivers:6} drivers, {share(drivers, unannotated + partial):6.2f}% annotated, "
                     f"{unannotated} without parasitics, {partial} partly")
    return lines


def summary_line(mode, corner, figures, failures, minutes):
    def slack(check):
        return f"{figures[check]['worst']:.1f}" if check in figures else "none"

    def crossing(check):
        values = [one[1] for one in figures["crossings"] if one[0] == check]
        return f"{min(values):.1f}" if values else "none"

    tns = f"{figures['setup']['total']:.1f}" if "setup" in figures else "none"
    failing = sum(figures[check]["failing"] for check in ("setup", "hold") if check in figures)
    clk = {one[1]: one[4] for one in figures["latency"] if one[0] == "clk"}
    spread = f"{max(clk.values()) - min(clk.values()):.1f}" if clk else "none"
    annotated = min((share(drivers, unannotated + partial) for drivers, unannotated, partial in figures["annotation"].values()),
                    default=0.0)
    verdict = "FAIL" if failures else "PASS"
    return (f"{mode} {corner}: setup {slack('setup')} ps, TNS {tns} ps, hold {slack('hold')} ps, "
            f"failing endpoints {failing}, crossing setup {crossing('setup')} ps, hold {crossing('hold')} ps, "
            f"clk mean latency spread {spread} ps, least annotated {annotated:.2f}%, {minutes:.1f} min, {verdict}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build/flat"))
    parser.add_argument("--inputs", choices=["final", "dev"], default="final")
    parser.add_argument("--only", nargs="*", default=[], help="sessions as MODE:CORNER")
    parser.add_argument("--case", help="a bad input from tests/cases, for the self-test")
    parser.add_argument("--spef", nargs="*", default=[], help="LEVEL=FILE in place of a level's SPEF")
    args = parser.parse_args()

    case = {}
    if args.case:
        with open(args.case) as handle:
            case = json.load(handle)
    build = args.build
    os.makedirs(build, exist_ok=True)

    # Netlists, the top first
    pick = (lambda level, partition: dev_inputs(level)) if args.inputs == "dev" else final_inputs
    top = pick("acs", False)
    netlists, spefs, with_spef, missing = [], [], set(), []
    views = {"acs": top}
    if top["odb"] and not os.path.isfile(top["odb"]):
        fail_now(f"no top database {top['odb']}")
    top_netlist = os.path.join(build, "acs.v")
    write_netlist(top["odb"], top_netlist, os.path.join(build, "acs_netlist.log"))
    netlists.append(top_netlist)
    instances = partition_instances(top_netlist)
    if not instances:
        fail_now(f"the top's netlist {top_netlist} instantiates no partition")
    for level in sorted({level for _, level in instances}):
        views[level] = pick(level, True)
        if views[level]["netlist"]:
            netlists.append(views[level]["netlist"])
            continue
        if not os.path.isfile(views[level]["odb"]):
            fail_now(f"no database {views[level]['odb']} for {level}")
        netlist = os.path.join(build, f"{level}.v")
        write_netlist(views[level]["odb"], netlist, os.path.join(build, f"{level}_netlist.log"))
        netlists.append(netlist)

    for one in args.spef:
        level, spef = one.split("=", 1)
        views[level]["spef"] = os.path.abspath(spef)

    # Parasitics: the top's own, then each partition instance's under its path
    groups = ["top"] + [instance for instance, _ in instances]
    for group, level in [("top", "acs")] + instances:
        spef = views[level]["spef"]
        source = views[level]["odb"] or views[level]["netlist"]
        if not spef or not os.path.isfile(spef):
            missing.append(f"{group}: no SPEF beside {source}")
            continue
        if os.path.getmtime(spef) < os.path.getmtime(source):
            missing.append(f"{group}: SPEF {spef} is older than {source}")
            continue
        path = "" if group == "top" else group
        if group in case.get("spef_without_path", []):
            path = ""
        spefs += [path, spef]
        with_spef.add(group)
    for message in missing:
        print(f"FLAT FAIL: {message}")
    if missing and args.inputs == "final":
        print("FLAT FAIL")
        return 1

    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    if args.only:
        sessions = [tuple(one.split(":")) for one in args.only]
    failures = list(missing)
    summary = []
    for mode, corner in sessions:
        name = f"{mode}_{corner}"
        folder = os.path.join(build, name)
        os.makedirs(folder, exist_ok=True)
        sdc = case.get("sdc", {}).get(mode, MODES[mode])
        environment = dict(os.environ, FLAT_ROOT=ROOT, FLAT_BUILD=build, FLAT_MODE=mode, FLAT_CORNER=corner,
                           FLAT_REPORTS=folder, FLAT_THREADS=str(THREADS), FLAT_SDC=os.path.join(ROOT, sdc),
                           FLAT_NETLISTS=" ".join(netlists), FLAT_SPEFS=" ".join(f"{{{one}}}" for one in spefs))
        log = os.path.join(folder, "sta.log")
        started = time.time()
        with open(log, "w") as handle:
            try:
                result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                         os.path.join(ROOT, "scripts/flat/flat.tcl")],
                                        stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                        cwd=ROOT, timeout=SESSION_SECONDS)
                returncode = result.returncode
            except subprocess.TimeoutExpired:
                returncode = "timeout"
        minutes = (time.time() - started) / 60
        with open(log, errors="replace") as handle:
            text = handle.read()
        figures, found = judge(name, text, returncode, groups, with_spef)
        print("\n".join(describe(name, figures, minutes)))
        for message in found:
            print(f"FLAT FAIL: {message}")
        failures += found
        summary.append(summary_line(mode, corner, figures, found + missing, minutes))

    with open(os.path.join(build, "flat_summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    print("FLAT FAIL" if failures else "FLAT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
