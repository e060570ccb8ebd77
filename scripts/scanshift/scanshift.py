#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level, partitions included."""

import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHAIN_CLOCKS = ["clk", "ring_clk"]
PATTERN_CYCLES = 64
MARGIN_CYCLES = 256
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Test procedure around the shift that the verdict reads: scan_en low for a
# capture, high for the shift, low for a second capture and high to unload.
# Every change of scan_en comes scan_en_delay_ps after a rising edge of both
# clocks. A selftest case may override any of these.
PROCEDURE = {"capture_cycles": 1, "unload_cycles": 2, "scan_en_delay_ps": 3000}
PROCEDURE_ONLY_CYCLES = 16

# Partition instances along every chain of a level, from scan_in onwards.
# The level's own flops follow the last of them.
CHAIN_ORDER = {"acs": ["u_bank0", "u_bank1", "u_order", "u_bank2", "u_bank3"]}


def fail(message):
    print(f"SCANSHIFT FAIL: {message}")
    sys.exit(1)


def database(level, stage):
    path = os.path.join(ROOT, "build/flow", level, f"{stage}.odb")
    if not os.path.isfile(path):
        fail(f"{level} has no database {path}, so its chains can't be simulated at stage {stage}")
    chains = os.path.join(ROOT, "build/flow", level, "9_chains.odb")
    if os.path.isfile(chains) and os.path.getmtime(chains) > os.path.getmtime(path):
        print(f"note: {path} is older than {chains}, so it was not built from the current chains")
    return path


def write_netlist(odb, netlist, build):
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    log = os.path.splitext(netlist)[0] + ".log"
    environment = dict(os.environ, SCAN_ODB=odb, SCAN_NETLIST=netlist)
    script = os.path.join(ROOT, "scripts/scanshift/write_netlist.tcl")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=900)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"openroad could not write the netlist of {odb} ({log})")


# Netlist reading

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


class Module:
    def __init__(self, path, name):
        text = open(path).read()
        match = re.search(rf"^module {re.escape(name)}\b.*?^endmodule", text, re.M | re.S)
        if match is None:
            fail(f"{path} has no module {name}")
        body = match.group(0)
        header_end = body.index(";")
        self.name = name
        self.path = path
        self.ports = {}
        declaration = r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);"
        for direction, msb, lsb, names in re.findall(declaration, body, re.M):
            for port in names.split(","):
                bits = None
                if msb:
                    step = -1 if int(msb) >= int(lsb) else 1
                    bits = list(range(int(msb), int(lsb) + step, step))
                self.ports[port.strip()] = (direction, bits)

        # Connections stay as written until the cells' port widths are known
        self.instances = []
        statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
        for cell, instance, pins in statement.findall(body[header_end + 1:]):
            if cell in ("input", "output", "inout", "wire", "assign"):
                continue
            connections = {}
            for pin, value in re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", pins, re.S):
                value = value.strip()
                if value.startswith("{"):
                    connections[pin] = [net_name(item) for item in value.strip("{}").split(",")]
                elif value:
                    connections[pin] = [net_name(value)]
            self.instances.append((cell, net_name(instance), connections))
        self.assigns = dict((net_name(left), net_name(right)) for left, right in
                            re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))

    def expand(self, partitions):
        """Bus pins of partition instances split into one entry a bit (scan_in[0])."""
        expanded = []
        for cell, instance, connections in self.instances:
            pins = {}
            ports = partitions[cell].ports if cell in partitions else {}
            for pin, items in connections.items():
                bits = ports.get(pin, (None, None))[1]
                if bits is None:
                    pins[pin] = items[0]
                    continue
                if len(items) == 1 and len(bits) > 1:
                    items = [f"{items[0]}[{bit}]" for bit in bits]
                if len(items) != len(bits):
                    fail(f"{instance}: pin {pin} has {len(items)} nets for {len(bits)} bits")
                for bit, item in zip(bits, items):
                    pins[f"{pin}[{bit}]"] = item
            expanded.append((cell, instance, pins))
        self.instances = expanded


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


# The kit's scan flop model runs two UDPs and a dozen timing gates at every
# clock transition, which made the top's shift of about 45,000 cycles take an
# hour in Icarus. We give the scan flops the same function at the rising edge.
SCAN_FLOP = """module {cell} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
"""


def write_models(cells, modules, primitives, path):
    """The kit's RVT model of each cell used, renamed for its flavour."""
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(cells):
        match = re.match(r"(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        if match is None:
            continue
        if match.group(1) not in modules:
            fail(f"the kit has no model of {cell}")
        model = modules[match.group(1)]
        if kind(cell) == "scan":
            if not re.match(r"module \w+ \(QN, D, SE, SI, CLK\);", model):
                fail(f"the kit's model of {cell} has other pins than QN, D, SE, SI and CLK")
            lines.append(SCAN_FLOP.format(cell=cell))
            continue
        lines.append(model.replace(f"{match.group(1)}_ASAP7_75t_R", cell, 1))
        lines.append("")
    lines.extend(primitives.values())
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Chains in a netlist

def kind(cell):
    base = KIT_CELL.sub("", cell)
    if base.startswith("SDFH"):
        return "scan"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    return "other"


def driver_map(module, outputs, partitions):
    """Driver of each net, and the nets with more than one, an assign counting as a driver."""
    drivers = {}
    shared = set()
    for index, (cell, _, connections) in enumerate(module.instances):
        if cell in partitions:
            pins = {pin for pin in connections
                    if partitions[cell].ports.get(pin.split("[")[0], ("",))[0] == "output"}
        else:
            pins = outputs.get(KIT_CELL.sub("", cell), ())
        for pin, net in connections.items():
            if pin in pins:
                if net in drivers or net in module.assigns:
                    shared.add(net)
                drivers[net] = (index, pin)
    return drivers, shared


def trace_chain(chain, module, drivers, shared, partitions):
    """Links from scan_in to scan_out: own scan flops, and partitions entered by their scan ports."""
    start = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    if net in shared:
        fail(f"{module.name} chain {chain}: net {net} has more than one driver")
    net = module.assigns.get(net, net)
    links = []
    inversions = 0
    seen = set()
    while net != start:
        if net in seen:
            fail(f"{module.name} chain {chain} runs in a loop at net {net}")
        if net in shared:
            fail(f"{module.name} chain {chain}: net {net} has more than one driver")
        seen.add(net)
        if net not in drivers:
            fail(f"{module.name} chain {chain}: net {net} has no driver on the way back to {start}")
        index, pin = drivers[net]
        cell, name, connections = module.instances[index]
        role = kind(cell)
        if role == "scan" and pin == "QN":
            links.append(("flop", name))
            inversions += 1
            net = connections["SI"]
        elif role == "buffer":
            net = connections["A"]
        elif role == "inverter":
            inversions += 1
            net = connections["A"]
        elif cell in partitions and re.match(r"scan_out\[\d+\]$", pin):
            entry = int(pin[9:-1])
            links.append(("partition", name, cell, entry))
            net = connections.get(f"scan_in[{entry}]")
            if net is None:
                fail(f"{module.name} chain {chain}: scan_in[{entry}] of {name} is not connected")
        else:
            fail(f"{module.name} chain {chain} passes through {cell} {name}")
        net = module.assigns.get(net, net)
    links.reverse()
    return links, inversions


def clock_domains(module, drivers, partitions):
    """Own scan flops per clock port, traced back through buffers and clock gates."""
    counts = {clock: 0 for clock in CHAIN_CLOCKS}
    counts["tied"] = 0
    for cell, name, connections in module.instances:
        if kind(cell) != "scan":
            continue
        net = connections.get("CLK")
        for _ in range(64):
            if net in counts or net not in drivers:
                break
            index, _ = drivers[net]
            driver_cell, _, driver_pins = module.instances[index]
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
            fail(f"{module.name}: scan flop {name} is clocked from {net}, "
                 f"which is neither {' nor '.join(CHAIN_CLOCKS)}")
        counts[net] += 1
    return counts


class Level:
    """Chains of one netlist, with the partitions that it instantiates already analysed."""

    def __init__(self, module, outputs, partitions):
        self.module = module
        drivers, shared = driver_map(module, outputs, partitions)
        self.domains = clock_domains(module, drivers, partitions)
        self.chains = {}
        for chain in range(len(CHAIN_CLOCKS)):
            self.chains[chain] = trace_chain(chain, module, drivers, shared, partitions)

    def open_outputs(self, chain, partitions):
        """Partition instances whose scan output of this chain has no load."""
        used = set(self.module.assigns.values()) | set(self.module.assigns)
        for cell, _, connections in self.module.instances:
            for pin, net in connections.items():
                if cell in partitions and pin.startswith("scan_out["):
                    continue
                used.add(net)
        found = []
        for cell, name, connections in self.module.instances:
            net = connections.get(f"scan_out[{chain}]")
            if cell in partitions and net is not None and net not in used and net != f"scan_out[{chain}]":
                found.append((name, net))
        return found

    def own_flops(self, chain):
        return [link[1] for link in self.chains[chain][0] if link[0] == "flop"]

    def length(self, chain, levels):
        """Flops from scan_in to scan_out and whether the chain inverts, partitions included."""
        links, inversions = self.chains[chain]
        total = 0
        for link in links:
            if link[0] == "flop":
                total += 1
            else:
                length, inverted = levels[link[2]].length(link[3], levels)
                total += length
                inversions += inverted
        return total, inversions % 2 == 1

    def shifted(self, chain, levels):
        """Scan flops on the chain's clock, partitions included."""
        total = self.domains[CHAIN_CLOCKS[chain]]
        for cell, _, _ in self.module.instances:
            if cell in levels:
                total += levels[cell].shifted(chain, levels)
        return total

    def segments(self, chain, levels):
        """Flops per partition instance, and the level's own, in shift order."""
        parts = []
        own = 0
        for link in self.chains[chain][0]:
            if link[0] == "flop":
                own += 1
                continue
            if own:
                parts.append((f"{self.module.name} own", own))
                own = 0
            parts.append((f"{link[1]} ({link[2]} chain {link[3]})", levels[link[2]].length(link[3], levels)[0]))
        if own:
            parts.append((f"{self.module.name} own", own))
        return parts


# Selftest input

def mutate(netlist, rule_path, level):
    """Swap the SI links of two neighbouring own flops in one chain, as the rule file says."""
    rule = json.load(open(rule_path))
    flops = level.own_flops(rule["chain"])
    if rule["position"] + 1 >= len(flops):
        fail(f"selftest: chain {rule['chain']} has only {len(flops)} own flops")
    first, second = flops[rule["position"]], flops[rule["position"] + 1]
    by_name = {name: connections for _, name, connections in level.module.instances}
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
    print(f"selftest: {level.module.name} chain {rule['chain']}, SI of {first} and {second} swapped")


# Scan enable window

def scan_enable_window():
    """Window that the top's constraints give a change of scan_en, in ps.

    The tester drives scan_en at the top's port. The top's functional reading
    gives the window after each rising edge at the pin, and its multicycle the
    least time from that edge to the next one that takes the change.
    """
    path = os.path.join(ROOT, "constraints/acs.sdc")
    if not os.path.isfile(path):
        fail(f"{path} is missing, so the scan_en window is unknown")
    text = open(path).read()
    earliest = re.search(r"set_input_delay\s+-clock\s+clk\s+-min\s+(\d+)\s+\[get_ports\s+scan_en\]", text)
    latest = re.search(r"set_input_delay\s+-clock\s+clk\s+-max\s+(\d+)\s+\[get_ports\s+scan_en\]", text)
    period = re.search(r"create_clock\s+-name\s+clk\s+-period\s+([\d.]+)", text)
    multicycle = re.search(r"set_multicycle_path\s+-setup\s+(\d+)\s+-from\s+\[get_ports\s+scan_en\]", text)
    if earliest is None or latest is None or period is None or multicycle is None:
        fail(f"{path} gives scan_en no window at the pin or no setup multicycle, so the scan_en window is unknown")
    return int(earliest.group(1)), int(latest.group(1)), round(float(period.group(1)) * int(multicycle.group(1)))


def read_procedure(path):
    procedure = dict(PROCEDURE)
    if path:
        overrides = json.load(open(os.path.join(ROOT, path)))
        unknown = set(overrides) - set(PROCEDURE)
        if unknown:
            fail(f"{path}: unknown procedure keys {', '.join(sorted(unknown))}")
        procedure.update(overrides)
    return procedure


def scan_enable_changes(procedure):
    return 3 if procedure["capture_cycles"] > 0 else 0


# Simulation

def write_bench(path, level, cycles, ports, procedure, window):
    capture = procedure["capture_cycles"]
    delay = procedure["scan_en_delay_ps"] / 1000
    if level:
        connections = [".clk(clk)", ".ring_clk(ring_clk)", ".scan_en(scan_en)", ".scan_in(scan_in)",
                       ".scan_out(scan_out)"]
        for reset in ("rst_n", "ring_rst_n"):
            if reset in ports:
                connections.append(f".{reset}(1'b1)")
        design = f"{level} dut ({', '.join(connections)});"
    else:
        design = "assign scan_out = 2'b00;"
    if capture:
        load = f"""repeat ({capture}) @(posedge clk);
    #{delay:.3f} scan_en = 1'b1;"""
        unload = f"""@(posedge clk);
    #{delay:.3f} scan_en = 1'b0;
    repeat ({capture}) @(posedge clk);
    #{delay:.3f} scan_en = 1'b1;
    repeat ({procedure["unload_cycles"]}) @(posedge clk);"""
    else:
        load = "// no capture"
        unload = f"""repeat ({procedure["unload_cycles"]}) @(posedge clk);"""
    text = f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg scan_en = 1'b{0 if capture else 1};
  reg [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  integer cycle;
  integer seed = 7;

  {design}

  scan_enable_check #(.EARLIEST_PS({window[0]}), .LATEST_PS({window[1]}), .CYCLE_PS({window[2]})) check (.clk(clk), .ring_clk(ring_clk), .scan_en(scan_en));

  // both chains shift at 10 ns, inputs 2 ns after the edge, outputs read 1 ns before the next
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // Random bits go in only for the first {PATTERN_CYCLES} cycles and zeros after them. The
  // zeros keep most flops still, which makes a long chain several times faster to
  // simulate, and {PATTERN_CYCLES} random bits still fix the delay and the inversion.
  initial begin
    {load}
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(posedge clk);
      #2 scan_in = cycle < {PATTERN_CYCLES} ? $random(seed) : 2'b00;
      #7 $display("S %0d %b %b %b %b", cycle, scan_in[0], scan_in[1], scan_out[0], scan_out[1]);
    end

    // second capture and unload
    {unload}
    check.summary();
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
    scan_enable = {"failures": [], "counts": None}
    for line in open(log):
        fields = line.split()
        if not fields or "$finish called" in line:
            continue
        if fields[0] == "S" and len(fields) == 6:
            samples.append(fields[2:])
        elif fields[0] == "SHIFT" and fields[1] == "DONE":
            done = True
        elif line.startswith("SCANEN FAIL "):
            scan_enable["failures"].append(line[len("SCANEN FAIL "):].rstrip())
        elif fields[:2] == ["SCANEN", "DONE"] and len(fields) == 5:
            scan_enable["counts"] = [int(field) for field in fields[2:]]
        else:
            fail(f"unparsed simulation line: {line.rstrip()}")
    if not done:
        fail(f"the shift simulation printed no end line ({log})")
    return samples, scan_enable


def scan_enable_verdict(scan_enable, procedure, window):
    """Failures of the scan_en assertion, and of a run in which it judged nothing."""
    failures = [f"scan_en {failure}" for failure in scan_enable["failures"]]
    expected = scan_enable_changes(procedure)
    if scan_enable["counts"] is None:
        return failures + ["scan_en check: the assertion printed no summary, so it did not run"]
    changes, judged, _ = scan_enable["counts"]
    if changes == 0:
        failures.append("scan_en unchanged: the procedure never changed scan_en, "
                        "so its window was not checked")
    elif changes != expected or judged != changes:
        failures.append(f"scan_en check: the procedure makes {expected} changes, the assertion saw "
                        f"{changes} and judged {judged} against a clock edge")
    if not failures:
        print(f"scan_en: {changes} changes, each {window[0]} to {window[1]} ps after both clocks rose, "
              f"and the next edge at least {window[2]} ps after the edge before it")
    return failures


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


def expectations(name, level, levels, partitions, quiet=False):
    """Traced length, inversion and scan flop count of every chain, and what is wrong with them."""
    report = (lambda text: None) if quiet else print
    failures = []
    expected = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        for cell in sorted(partitions):
            part = levels[cell]
            length, inverted = part.length(chain, levels)
            report(f"partition {cell} chain {chain} on {clock}: {length} flops, "
                   f"{'inverted' if inverted else 'not inverted'}, {part.domains[clock]} scan flops on {clock}")
            if length != part.domains[clock]:
                failures.append(f"{cell} chain {chain} on {clock}: {length} flops on the chain, "
                                f"{part.domains[clock]} scan flops on {clock}")
        length, inverted = level.length(chain, levels)
        shifted = level.shifted(chain, levels)
        expected[chain] = (length, inverted, shifted)
        segments = ", ".join(f"{part} {count}" for part, count in level.segments(chain, levels))
        report(f"chain {chain} on {clock}: {length} flops traced from scan_in to scan_out "
               f"({segments}), {'inverted' if inverted else 'not inverted'}, {shifted} scan flops on {clock}")

        # Partitions in their order, each entered at its own chain of the same clock
        entered = [(link[1], link[3]) for link in level.chains[chain][0] if link[0] == "partition"]
        order = CHAIN_ORDER.get(name, [])
        if [instance for instance, _ in entered] != order:
            failures.append(f"chain {chain} on {clock} passes the partitions "
                            f"{', '.join(instance for instance, _ in entered) or 'none'}, "
                            f"expected {', '.join(order) or 'none'}")
        for instance, entry in entered:
            if entry != chain:
                failures.append(f"chain {chain} on {clock} enters {instance} at its chain {entry}")
        for instance, net in level.open_outputs(chain, partitions):
            failures.append(f"chain {chain} on {clock}: scan_out[{chain}] of {instance} (net {net}) drives nothing")

    for cell in sorted(partitions):
        if levels[cell].domains["tied"]:
            report(f"{cell}: {levels[cell].domains['tied']} spare scan flops with a tied clock are left out")
    if level.domains["tied"]:
        report(f"{name}: {level.domains['tied']} spare scan flops with a tied clock are left out")
    return expected, failures


def procedure_only(build, procedure, window, timeout):
    """The shift procedure with no design, so that CI checks its scan_en timing without a database."""
    bench = os.path.join(build, "scan_shift_bench.v")
    write_bench(bench, None, PROCEDURE_ONLY_CYCLES, {}, procedure, window)
    check = os.path.join(ROOT, "scripts/scanshift/scan_enable_check.sv")
    _, scan_enable = simulate(build, [check, bench], timeout)
    failures = scan_enable_verdict(scan_enable, procedure, window)
    for failure in failures:
        print(f"SCANSHIFT FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("SCANSHIFT PASS: the shift procedure alone, no design simulated")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level")
    parser.add_argument("--stage", help="database stage of the level and its partitions")
    parser.add_argument("--build", required=True)
    parser.add_argument("--mutate", help="selftest rule: swap two scan links before simulating")
    parser.add_argument("--procedure", help="selftest case: changes to the shift procedure")
    parser.add_argument("--procedure-only", action="store_true",
                        help="simulate the procedure without a design")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.time()
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    procedure = read_procedure(args.procedure)
    window = scan_enable_window()
    if args.procedure_only:
        procedure_only(build, procedure, window, args.timeout)
        return
    if not args.level or not args.stage:
        fail("--level and --stage are needed to simulate a design")
    odb = database(args.level, args.stage)
    print(f"database {odb}")

    # Netlists of the level and of the partitions that it instantiates
    netlist = os.path.join(build, f"{args.level}.v")
    write_netlist(odb, netlist, build)
    modules, primitives, outputs = kit_modules()
    top = Module(netlist, args.level)
    partitions = {}
    for cell in sorted({cell for cell, _, _ in top.instances}):
        if KIT_CELL.search(cell) or not os.path.isdir(os.path.join(ROOT, "build/flow", cell)):
            continue
        part_odb = database(cell, args.stage)
        print(f"partition {cell}: database {part_odb}")
        if os.path.getmtime(part_odb) > os.path.getmtime(odb):
            print(f"note: {part_odb} is newer than {odb}, so {args.level} was not built on it")
        part_netlist = os.path.join(build, f"{cell}.v")
        write_netlist(part_odb, part_netlist, build)
        partitions[cell] = Module(part_netlist, cell)
        partitions[cell].expand({})
    top.expand(partitions)

    levels = {}
    for cell, module in partitions.items():
        levels[cell] = Level(module, outputs, {})
    level = Level(top, outputs, partitions)
    levels[args.level] = level

    sources = set()
    for module in [top] + list(partitions.values()):
        for cell, name, _ in module.instances:
            if KIT_CELL.search(cell) or cell in partitions:
                continue
            model = os.path.join(ROOT, f"sim/macros/{cell}.sv")
            if not os.path.isfile(model):
                fail(f"no simulation model of {cell} ({name})")
            sources.add(model)
    print(f"netlists read in {time.time() - started:.0f} s")

    # Expected chains
    if args.mutate:
        _, failures = expectations(args.level, level, levels, partitions, quiet=True)
        if failures:
            for failure in failures:
                print(f"SCANSHIFT FAIL: selftest: before the swap, {failure}")
            sys.exit(2)
        mutate(netlist, os.path.join(ROOT, args.mutate), level)
        top = Module(netlist, args.level)
        top.expand(partitions)
        level = Level(top, outputs, partitions)
        levels[args.level] = level
    expected, failures = expectations(args.level, level, levels, partitions)

    # Simulation
    simulated = time.time()
    models = os.path.join(build, "cells.v")
    cells = {cell for module in [top] + list(partitions.values()) for cell, _, _ in module.instances}
    write_models(cells, modules, primitives, models)
    bench = os.path.join(build, "scan_shift_bench.v")
    cycles = max(shifted for _, _, shifted in expected.values()) + MARGIN_CYCLES
    write_bench(bench, args.level, cycles, top.ports, procedure, window)
    netlists = [netlist] + [module.path for module in partitions.values()]
    check = os.path.join(ROOT, "scripts/scanshift/scan_enable_check.sv")
    samples, scan_enable = simulate(build, [models] + sorted(sources) + netlists + [check, bench], args.timeout)
    print(f"{cycles} shift cycles simulated in {time.time() - simulated:.0f} s")
    failures += scan_enable_verdict(scan_enable, procedure, window)

    # Verdict
    for chain, clock in enumerate(CHAIN_CLOCKS):
        delay, inverted = measured_delay(samples, chain)
        length, parity, shifted = expected[chain]
        if delay is None:
            failures.append(f"chain {chain} on {clock}: scan_out[{chain}] never repeats scan_in[{chain}] "
                            f"in {cycles} cycles")
            continue
        print(f"chain {chain} on {clock}: scan_out[{chain}] repeats scan_in[{chain}] after {delay} cycles, "
              f"{'inverted' if inverted else 'not inverted'}")
        if delay != shifted:
            failures.append(f"chain {chain} on {clock}: shifts through {delay} flops, "
                            f"{shifted} scan flops on {clock}")
        if delay != length or inverted != parity:
            failures.append(f"chain {chain} on {clock}: simulated {delay} cycles "
                            f"{'inverted' if inverted else 'true'}, netlist {length} flops "
                            f"{'inverted' if parity else 'true'}")
    print(f"run time {time.time() - started:.0f} s")
    for failure in failures:
        print(f"SCANSHIFT FAIL: {failure}")
    if failures:
        sys.exit(1)
    lengths = ", ".join(f"chain {chain} {expected[chain][0]} flops" for chain in expected)
    print(f"SCANSHIFT PASS: {args.level} at {args.stage}, {lengths}, every scan flop shifted")


if __name__ == "__main__":
    main()
