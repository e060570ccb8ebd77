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
PARTITIONS = ("acs_bank", "acs_order")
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

# Lines of flat.tcl that carry no figure
PLAIN_LINES = ("leaf_instances", "partitions", "check_setup", "done")


def fail_now(message):
    print(f"FLAT FAIL: {message}")
    print("FLAT FAIL")
    sys.exit(1)


# Inputs of each level

def final_inputs(flow, level, partition):
    """The final database and SPEF of a level, else a partition's hand-off views."""
    folder = os.path.join(flow, level)
    odb = os.path.join(folder, "17_final.odb")
    spef = os.path.join(folder, "17_final.spef")
    if partition and not os.path.isfile(odb):
        netlist = os.path.join(folder, "handoff", f"{level}.v")
        # Every corner's SPEF holds the same RC.
        handoff_spef = os.path.join(folder, "handoff", f"{level}_slow.spef")
        if os.path.isfile(netlist):
            return {"odb": None, "netlist": netlist, "spef": handoff_spef}
    return {"odb": odb, "netlist": None, "spef": spef}


def dev_inputs(flow, level):
    """While the levels are being routed: the placed bank and top, and the earlier routed order partition in build/dev."""
    if level == "acs_order":
        folder = os.path.join(ROOT, "build/dev")
        return {"odb": os.path.join(folder, "17_final.odb"), "netlist": None,
                "spef": os.path.join(folder, "17_final.spef")}
    return {"odb": os.path.join(flow, level, "12_detail_place.odb"), "netlist": None, "spef": None}


def write_netlist(odb, netlist, log, leave_open=()):
    """Netlist of a database, written again whenever the database or the script is newer."""
    script = os.path.join(ROOT, "scripts/flat/netlist.tcl")
    if os.path.isfile(netlist) and os.path.getmtime(netlist) >= max(os.path.getmtime(odb), os.path.getmtime(script)):
        return
    environment = dict(os.environ, FLAT_ODB=odb, FLAT_NETLIST=netlist, FLAT_PARTITIONS=" ".join(PARTITIONS),
                       FLAT_LEAVE_OPEN=" ".join(leave_open))
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(THREADS), script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=900)
    with open(log, errors="replace") as handle:
        text = handle.read()
    if result.returncode != 0 or not os.path.isfile(netlist) or "FLAT joined_pins" not in text:
        if os.path.isfile(netlist):
            os.remove(netlist)
        fail_now(f"openroad could not write the netlist of {odb} (see {log})")


def partition_instances(netlist):
    """Instances of the partitions in the top's netlist, as (instance, level)."""
    found = []
    pattern = re.compile(r"\s*(" + "|".join(PARTITIONS) + r")\s+(\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found.append((match.group(2), match.group(1)))
    return found


# Pins of the partitions that the top's netlist leaves open

def verilog_tokens(text):
    """Identifiers and punctuation, escaped names kept whole."""
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ]+|[.(){},;]", text)


def module_ports(netlist, module):
    """Bit width of each port of a module."""
    with open(netlist) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+" + module + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail_now(f"no module {module} in {netlist}")
    ports = {}
    for _, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body.group(1), re.M):
        ports[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    return ports


def open_pins(top_netlist, instances, netlists):
    """Pins of each partition instance that the top joins to no net, by instance."""
    ports = {level: module_ports(netlists[level], level) for level in {level for _, level in instances}}
    with open(top_netlist) as handle:
        text = handle.read()
    found = {}
    for instance, level in instances:
        start = re.search(r"^\s*" + level + r"\s+" + re.escape(instance) + r"\s*\(", text, re.M)
        tokens = verilog_tokens(text[start.end():text.index(";", start.end())])
        joined = {}
        position = 0
        while position + 2 < len(tokens) and tokens[position] == "." and tokens[position + 2] == "(":
            name = tokens[position + 1]
            depth, position, items = 1, position + 3, 0
            while depth and position < len(tokens):
                token = tokens[position]
                depth += {"(": 1, ")": -1}.get(token, 0)
                items += token not in ("(", ")", "{", "}", ",")
                position += 1
            # A single net on a wide port is a whole vector.
            joined[name] = ports[level].get(name, 1) if items == 1 else items
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        missing = [f"{name} ({width - joined.get(name, 0)} of {width} bits)" if width > 1 else name
                   for name, width in sorted(ports[level].items()) if joined.get(name, 0) < width]
        if missing:
            found[instance] = missing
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
    unjoined = set()
    unparsed = []
    for line in text.splitlines():
        if line.startswith("FLAT check_setup"):
            in_setup = line.endswith("begin")
            continue
        if in_setup or not line.strip():
            continue
        warning = re.match(r"(Warning|Error)\b\s*(\d*):?\s*(.*)", line.strip())
        if warning:
            kind, number, message = warning.groups()
            if kind == "Warning" and EXPECTED_WARNINGS.get(number, "\0") in message:
                continue
            # sta drops a SPEF port node that it cannot join to the net inside the partition.
            joined = re.search(r"(\S+) not connected to net (\S+?)\.?$", message)
            if number == "1655" and joined:
                unjoined.add(joined.group(2))
            messages.setdefault(f"{kind} {number}".strip(), set()).add(message)
            continue
        fields = line.split()
        try:
            if fields[0] != "FLAT" or len(fields) < 2:
                raise ValueError
            if fields[1] in PLAIN_LINES:
                pass
            elif fields[1] == "slack":
                figures[fields[2]] = {"worst": float(fields[3]), "total": float(fields[4]), "failing": int(fields[5])}
            elif fields[1] == "path":
                figures["paths"].append((fields[2], float(fields[3]), fields[4], fields[5]))
            elif fields[1] == "crossing":
                figures["crossings"].append((fields[2], float(fields[3]), fields[4], fields[5]))
            elif fields[1] == "latency":
                figures["latency"].append((fields[2], fields[3], int(fields[4]), *map(float, fields[5:8])))
            elif fields[1] == "annotation":
                figures["annotation"][fields[2]] = tuple(int(one) for one in fields[3:6])
            elif fields[1] in ("unannotated_example", "partial_example"):
                figures["examples"].setdefault((fields[1][:-8], fields[2]), []).append(fields[3])
            elif fields[1] == "reference":
                figures["references"].append((fields[2], fields[3]))
            elif fields[1] == "timing_seconds":
                figures["timing_seconds"] = int(fields[2])
            elif fields[1] == "slew":
                figures["slew"] = {"pins": int(fields[2]), "lines": int(fields[3]), "worst": []}
            elif fields[1] == "slew_pin":
                figures.setdefault("slew", {"pins": 0, "lines": 0, "worst": []})["worst"].append(
                    (float(fields[2]), float(fields[3]), fields[4]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            unparsed.append(line.strip())

    figures["unjoined"] = len(unjoined)
    if unjoined:
        failures.append(f"{name}: {len(unjoined)} partition port nets not joined to their SPEF port node: "
                        f"{', '.join(sorted(unjoined)[:6])}")
    for key, found in sorted(messages.items()):
        examples = " | ".join(sorted(found)[:3])
        failures.append(f"{name}: {key} in {len(found)} lines, for example {examples}")
    if unparsed:
        failures.append(f"{name}: {len(unparsed)} lines not understood, for example {' | '.join(unparsed[:3])}")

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

    # Slew over the kit cells' limit anywhere in the flat design
    if "slew" not in figures:
        failures.append(f"{name}: no slew check reported")
    elif figures["slew"]["pins"] != figures["slew"]["lines"]:
        failures.append(f"{name}: slew report has {figures['slew']['lines']} violations, "
                        f"of which {figures['slew']['pins']} were read")
    elif figures["slew"]["pins"]:
        worst = ", ".join(f"{pin} {slew:.1f} ps of {limit:.0f}" for slew, limit, pin in figures["slew"]["worst"][:3])
        failures.append(f"{name}: {figures['slew']['pins']} pins over the slew limit, worst {worst}")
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
    if "slew" in figures:
        lines.append(f"slew: {figures['slew']['pins']} pins over the limit")
        for slew, limit, pin in figures["slew"]["worst"]:
            lines.append(f"  slew {slew:7.1f} ps of {limit:.0f}  {pin}")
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
            f"clk mean latency spread {spread} ps, least annotated {annotated:.2f}%, "
            f"unjoined port nets {figures.get('unjoined', 'none')}, "
            f"pins over the slew limit {figures['slew']['pins'] if 'slew' in figures else 'none'}, {minutes:.1f} min, {verdict}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build/flat"))
    parser.add_argument("--flow", default=os.path.join(ROOT, "build/flow"), help="the levels' build folders")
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
    if args.inputs == "dev":
        pick = lambda level, partition: dev_inputs(args.flow, level)
    else:
        pick = lambda level, partition: final_inputs(args.flow, level, partition)
    top = pick("acs", False)
    netlists, spefs, with_spef, missing = [], [], set(), []
    views = {"acs": top}
    if top["odb"] and not os.path.isfile(top["odb"]):
        fail_now(f"no top database {top['odb']}")
    leave_open = case.get("leave_open", [])
    top_name = "acs_leave_open" if leave_open else "acs"
    top_netlist = os.path.join(build, f"{top_name}.v")
    write_netlist(top["odb"], top_netlist, os.path.join(build, f"{top_name}_netlist.log"), leave_open)
    netlists.append(top_netlist)
    level_netlists = {}
    instances = partition_instances(top_netlist)
    if not instances:
        fail_now(f"the top's netlist {top_netlist} instantiates no partition")
    for level in sorted({level for _, level in instances}):
        views[level] = pick(level, True)
        if views[level]["netlist"]:
            netlists.append(views[level]["netlist"])
            level_netlists[level] = views[level]["netlist"]
            continue
        if not os.path.isfile(views[level]["odb"]):
            fail_now(f"no database {views[level]['odb']} for {level}")
        netlist = os.path.join(build, f"{level}.v")
        write_netlist(views[level]["odb"], netlist, os.path.join(build, f"{level}_netlist.log"))
        netlists.append(netlist)
        level_netlists[level] = netlist

    # Every partition pin must join a net at the top, or the partition's SPEF
    # loses its port node there.
    unjoined = [f"{instance} pins left open at the top: {', '.join(names)}"
                for instance, names in open_pins(top_netlist, instances, level_netlists).items()]
    for message in unjoined:
        print(f"FLAT FAIL: {message}")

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
    failures = missing + unjoined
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
        summary.append(summary_line(mode, corner, figures, found + missing + unjoined, minutes))

    with open(os.path.join(build, "flat_summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    print("FLAT FAIL" if failures else "FLAT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
