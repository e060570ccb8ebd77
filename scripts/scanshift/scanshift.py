#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's stitched netlist."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
STAGES = ["9_chains", "10_spares", "11_repair", "12_detail_place"]
CHAIN_CLOCKS = ["clk", "ring_clk"]
MARGIN_CYCLES = 256


def fail(message):
    print(f"SCANSHIFT FAIL: {message}")
    sys.exit(1)


# Database and netlist

def latest_database(level):
    """The last stage from 9_chains on, skipping databases older than the chains."""
    folder = os.path.join(ROOT, "build/flow", level)
    chains = os.path.join(folder, "9_chains.odb")
    if not os.path.isfile(chains):
        fail(f"no stitched database {chains}")
    chosen = chains
    for stage in STAGES[1:]:
        path = os.path.join(folder, f"{stage}.odb")
        if os.path.isfile(path) and os.path.getmtime(path) >= os.path.getmtime(chosen):
            chosen = path
    return chosen


def write_netlist(odb, netlist, build):
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    log = os.path.join(build, "write_netlist.log")
    environment = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist)
    script = os.path.join(ROOT, "scripts/scanshift/write_netlist.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"openroad could not write the netlist of {odb} ({log})")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, level):
    text = open(path).read()
    match = re.search(rf"^module {re.escape(level)}\b.*?^endmodule", text, re.M | re.S)
    if match is None:
        fail(f"{path} has no module {level}")
    body = match.group(0)
    header_end = body.index(";")
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = direction
    instances = []
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for cell, name, pins in statement.findall(body[header_end + 1:]):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", pins, re.S):
            connections[pin] = net_name(net)
        instances.append((cell, net_name(name), connections))
    assigns = [(net_name(left), net_name(right))
               for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)]
    return ports, instances, assigns


# Cell models

def kit_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, so the kit's cell models cannot be found")
    files = sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    files += glob.glob(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/empty.v"))
    if len(files) < 5:
        fail(f"the kit's cell models are not under {flow_home}")
    return files


def kit_modules():
    """Module texts and output pins of the kit's RVT models, by name without the flavour."""
    modules = {}
    primitives = {}
    for path in kit_files():
        text = open(path).read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    outputs = {}
    for base, module in modules.items():
        pins = set()
        for names in re.findall(r"^\s*output\s+(?:reg\s+)?([^;]+);", module, re.M):
            pins.update(name.strip() for name in names.split(","))
        outputs[base] = pins
    return modules, primitives, outputs


def write_models(cells, modules, primitives, path):
    """The kit's RVT model of each cell used, renamed for its flavour."""
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        if match is None:
            continue
        if match.group(1) not in modules:
            fail(f"the kit has no model of {cell}")
        lines.append(modules[match.group(1)].replace(f"{match.group(1)}_ASAP7_75t_R", cell, 1))
        lines.append("")
    lines.extend(primitives.values())
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Chains in the netlist

def kind(cell):
    base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
    if base.startswith("SDFH"):
        return "scan"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "other"


def driver_map(instances, outputs):
    drivers = {}
    for index, (cell, name, connections) in enumerate(instances):
        base = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)
        for pin, net in connections.items():
            if pin in outputs.get(base, ()):
                drivers[net] = (index, pin)
    return drivers


def trace_chain(chain, instances, drivers, assigns):
    """Scan flops and inversions from scan_out back to scan_in."""
    aliases = dict(assigns)
    start = f"scan_in[{chain}]"
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    inversions = 0
    seen = set()
    while net != start:
        if net in seen:
            fail(f"chain {chain} runs in a loop at net {net}")
        seen.add(net)
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver on the way back to {start}")
        index, pin = drivers[net]
        cell, name, connections = instances[index]
        role = kind(cell)
        if role == "scan" and pin == "QN":
            flops.append(name)
            inversions += 1
            net = connections["SI"]
        elif role == "buffer":
            net = connections["A"]
        elif role == "inverter":
            inversions += 1
            net = connections["A"]
        else:
            fail(f"chain {chain} passes through {cell} {name}")
        net = aliases.get(net, net)
    flops.reverse()
    return flops, inversions


def clock_domains(instances, drivers):
    """Scan flops per clock port, traced back through buffers and clock gates."""
    counts = {clock: 0 for clock in CHAIN_CLOCKS}
    counts["tied"] = 0
    for cell, name, connections in instances:
        if kind(cell) != "scan":
            continue
        net = connections.get("CLK")
        for _ in range(64):
            if net in counts or net not in drivers:
                break
            index, pin = drivers[net]
            driver_cell, _, driver_pins = instances[index]
            role = kind(driver_cell)
            if driver_cell.startswith("TIELO"):
                net = "tied"
            elif role == "gate":
                net = driver_pins["CLK"]
            elif role in ("buffer", "inverter"):
                net = driver_pins["A"]
            else:
                break
        if net not in counts:
            fail(f"scan flop {name} is clocked from {net}, which is neither {' nor '.join(CHAIN_CLOCKS)}")
        counts[net] += 1
    return counts


# Selftest input

def mutate(netlist, rule_path, instances, drivers, assigns):
    """Swap the SI links of two neighbouring flops in one chain, as the rule file says."""
    rule = json.load(open(rule_path))
    flops, _ = trace_chain(rule["chain"], instances, drivers, assigns)
    first, second = flops[rule["position"]], flops[rule["position"] + 1]
    by_name = {name: connections for _, name, connections in instances}
    first_si, second_si = by_name[first]["SI"], by_name[second]["SI"]
    text = open(netlist).read()
    for flop, old, new in ((first, first_si, second_si), (second, second_si, first_si)):
        escaped = ("\\" + flop + " ") if not re.match(r"^[A-Za-z_]\w*$", flop) else flop
        pattern = re.compile(re.escape(escaped) + r"\s*\((.*?)\);", re.S)
        match = pattern.search(text)
        old_text = ("\\" + old + " ") if not re.match(r"^[A-Za-z_][\w\[\]]*$", old) else old
        new_text = ("\\" + new + " ") if not re.match(r"^[A-Za-z_][\w\[\]]*$", new) else new
        if match is None or f".SI({old_text})" not in match.group(1):
            fail(f"selftest: SI of {flop} not found in {netlist}")
        pins = match.group(1).replace(f".SI({old_text})", f".SI(<{new_text}>)")
        text = text[:match.start(1)] + pins + text[match.end(1):]
    text = text.replace(".SI(<", ".SI(").replace(">)", ")")
    with open(netlist, "w") as handle:
        handle.write(text)
    print(f"selftest: chain {rule['chain']}, SI of {first} and {second} swapped")


# Simulation

def write_bench(path, level, cycles, ports):
    connections = [".clk(clk)", ".ring_clk(ring_clk)", ".scan_en(1'b1)", ".scan_in(scan_in)",
                   ".scan_out(scan_out)"]
    for reset in ("rst_n", "ring_rst_n"):
        if reset in ports:
            connections.append(f".{reset}(1'b1)")
    text = f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  integer cycle;
  integer seed = 7;

  {level} dut ({", ".join(connections)});

  // both chains shift at 10 ns, inputs 2 ns after the edge, outputs read 1 ns before the next
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  initial begin
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(posedge clk);
      #2 scan_in = $random(seed);
      #7 $display("S %0d %b %b %b %b", cycle, scan_in[0], scan_in[1], scan_out[0], scan_out[1]);
    end
    $display("SHIFT DONE %0d", cycle);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def simulate(build, sources, timeout):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    image = os.path.join(build, "scan_shift.vvp")
    log = os.path.join(build, "compile.log")
    with open(log, "w") as handle:
        result = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", image] + sources,
                                stdout=handle, stderr=subprocess.STDOUT, cwd=build)
    if result.returncode != 0:
        fail(f"Icarus could not build the shift bench ({log})")
    log = os.path.join(build, "simulation.log")
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=build, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"the shift simulation did not end in {timeout} s")
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode} ({log})")
    samples = []
    done = False
    for line in open(log):
        fields = line.split()
        if not fields or "$finish called" in line:
            continue
        if fields[0] == "S" and len(fields) == 6:
            samples.append(fields[2:])
        elif fields[0] == "SHIFT" and fields[1] == "DONE":
            done = True
        else:
            fail(f"unparsed simulation line: {line.rstrip()}")
    if not done:
        fail(f"the shift simulation printed no end line ({log})")
    return samples


def measured_delay(samples, chain):
    """Shortest delay and inversion with which scan_out repeats scan_in."""
    inputs = [sample[chain] for sample in samples]
    outputs = [sample[2 + chain] for sample in samples]
    for delay in range(1, len(samples) - 64):
        window = range(delay, len(samples))
        if any(outputs[cycle] not in "01" for cycle in window):
            continue
        for inverted in (False, True):
            if all((outputs[cycle] != inputs[cycle - delay]) == inverted for cycle in window):
                return delay, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--odb", help="database to read instead of the level's latest stitched one")
    parser.add_argument("--mutate", help="selftest rule: swap two scan links before simulating")
    parser.add_argument("--timeout", type=int, default=1200)
    args = parser.parse_args()

    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    odb = os.path.abspath(args.odb) if args.odb else latest_database(args.level)
    print(f"database {odb}")

    # Netlist
    netlist = os.path.join(build, f"{args.level}.v")
    write_netlist(odb, netlist, build)
    modules, primitives, outputs = kit_modules()
    ports, instances, assigns = read_netlist(netlist, args.level)
    drivers = driver_map(instances, outputs)
    if args.mutate:
        mutate(netlist, os.path.join(ROOT, args.mutate), instances, drivers, assigns)
        ports, instances, assigns = read_netlist(netlist, args.level)
        drivers = driver_map(instances, outputs)
    for cell, name, _ in instances:
        if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell) and not glob.glob(os.path.join(ROOT, f"sim/macros/{cell}.sv")):
            fail(f"no simulation model of {cell} ({name})")

    # Expected chains
    domains = clock_domains(instances, drivers)
    expected = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        flops, inversions = trace_chain(chain, instances, drivers, assigns)
        expected[chain] = (len(flops), inversions % 2 == 1)
        print(f"chain {chain} on {clock}: {len(flops)} flops traced from scan_in to scan_out, "
              f"{inversions} inversions, {domains[clock]} scan flops on {clock}")
    if domains["tied"]:
        print(f"{domains['tied']} spare scan flops with a tied clock are left out")

    # Simulation
    models = os.path.join(build, "cells.v")
    write_models({cell for cell, _, _ in instances}, modules, primitives, models)
    bench = os.path.join(build, "scan_shift_bench.v")
    cycles = max(domains[clock] for clock in CHAIN_CLOCKS) + MARGIN_CYCLES
    write_bench(bench, args.level, cycles, ports)
    macro_models = sorted({os.path.join(ROOT, f"sim/macros/{cell}.sv") for cell, _, _ in instances
                           if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell)})
    samples = simulate(build, [models] + macro_models + [netlist, bench], args.timeout)

    # Verdict
    failures = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        delay, inverted = measured_delay(samples, chain)
        length, parity = expected[chain]
        if delay is None:
            failures.append(f"chain {chain} on {clock}: scan_out[{chain}] never repeats scan_in[{chain}] "
                            f"in {cycles} cycles")
            continue
        print(f"chain {chain} on {clock}: scan_out[{chain}] repeats scan_in[{chain}] after {delay} cycles, "
              f"{'inverted' if inverted else 'not inverted'}")
        if delay != domains[clock]:
            failures.append(f"chain {chain} on {clock}: shifts through {delay} flops, "
                            f"{domains[clock]} scan flops on {clock}")
        if delay != length or inverted != parity:
            failures.append(f"chain {chain} on {clock}: simulated {delay} cycles "
                            f"{'inverted' if inverted else 'true'}, netlist {length} flops "
                            f"{'inverted' if parity else 'true'}")
    for failure in failures:
        print(f"SCANSHIFT FAIL: {failure}")
    if failures:
        sys.exit(1)
    lengths = ", ".join(f"chain {chain} {expected[chain][0]} flops" for chain in expected)
    print(f"SCANSHIFT PASS: {args.level}, {lengths}, every scan flop shifted")


if __name__ == "__main__":
    main()
