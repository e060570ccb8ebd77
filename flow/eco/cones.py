#!/usr/bin/env python3
"""Finds what an ECO changes in a routed netlist and writes the cones to copy into it."""
import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# Random patterns per source, simulated at once as one integer
WIDTH = 8192
MASK = (1 << WIDTH) - 1

# Pins that the functional comparison leaves alone: scan and clocks
SCAN_PINS = {"SE", "SI"}
SCAN_PORTS = re.compile(r"^scan_out\[")


# Liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            depth = 0
            cell = None
            pin = None
            for line in handle:
                stripped = line.strip()
                if depth == 1:
                    match = re.match(r'cell\s*\(\s*"?([\w.]+)"?\s*\)', stripped)
                    if match:
                        cell = cells.setdefault(match.group(1), {"pins": {}, "sequential": False})
                elif depth == 2 and cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([\w.\[\]]+)"?\s*\)', stripped)
                    if match:
                        pin = cell["pins"].setdefault(match.group(2), {
                            "direction": None, "function": None, "clock": False, "bus": match.group(1) == "bus"})
                    elif re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                        cell["sequential"] = True
                elif depth == 3 and pin is not None:
                    match = re.match(r'(direction|function|clock)\s*:\s*"?([^";]*)"?\s*;', stripped)
                    if match:
                        key, value = match.groups()
                        pin[key] = value.strip() == "true" if key == "clock" else value.strip()
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 1:
                    cell = None
    return cells


def compile_function(text, inputs):
    """Liberty Boolean expression to a Python expression over input values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            take()
        elif token == "!":
            value = f"(~{primary()} & M)"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            if token not in inputs:
                raise ValueError(f"unknown pin {token} in {text}")
            value = f"v[{inputs.index(token)}]"
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def both():
        value = primary()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value = f"({value} ^ {both()})"
        return value

    def either():
        value = exclusive()
        while peek() in ("|", "+"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    expression = either()
    return eval(f"lambda v, M: {expression}")


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def bits_of_constant(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "").lower().replace("x", "0").replace("z", "0")
    number = int(digits, base)
    return ["#1" if (number >> bit) & 1 else "#0" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = []
        self.aliases = []
        self.parse()

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected}, found {token} near token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position]

    def parse(self):
        while self.take() != "module":
            pass
        self.name = self.take()
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                for target, source in zip(left, right):
                    self.aliases.append((target, source))
            else:
                self.instance(token)

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            if width is not None:
                self.ranges[name] = width
            bits = self.bits(name)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            token = self.take()
            if token == ";":
                return

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
        if "'" in token:
            return bits_of_constant(token)
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        return self.bits(token)

    def instance(self, master):
        name = self.take()
        if name == "#":
            raise ValueError("parameterised instance in a mapped netlist")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells.append((master, name, pins))


# Simulation

def random_value(key):
    seed = hashlib.sha256(key.encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < WIDTH:
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest(), "little")
        counter += 1
    return value & MASK


class Design:
    """A netlist as sources, gates and sinks, with one value per net."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for target, source in netlist.aliases:
            a, b = find(target), find(source)
            if a != b:
                # constants and ports stay the representatives
                if b.startswith("#") or b in netlist.inputs:
                    parent[a] = b
                else:
                    parent[b] = a
        self.find = find

        self.driver = {}
        self.gates = []
        self.registers = {}
        self.sinks = {}
        self.sources = {}
        self.loads = defaultdict(list)
        self.instances = {}
        for bit in netlist.inputs:
            self.sources[find(bit)] = ("port", bit)
            self.driver[find(bit)] = ("port", bit)
        for bit in netlist.outputs:
            if not SCAN_PORTS.match(bit):
                self.sinks[("port", bit)] = find(bit)
        for master, name, pins in netlist.cells:
            cell = library.get(master)
            self.instances[name] = master
            if cell is None or not any(pin["function"] for pin in cell["pins"].values()) and not cell["sequential"]:
                # a macro, or a physical cell
                for pin, bits in pins.items():
                    direction = self.macro_direction(library, master, pin)
                    for index, bit in enumerate(bits):
                        pin_name = pin if len(bits) == 1 and not self.is_bus(library, master, pin) else f"{pin}[{len(bits) - 1 - index}]"
                        net = find(bit)
                        if direction == "output":
                            self.sources[net] = ("pin", name, pin_name)
                            self.driver[net] = ("pin", name, pin_name)
                        elif direction == "input" and not self.macro_clock(library, master, pin):
                            self.sinks[("pin", name, pin_name)] = net
                continue
            info = cell["pins"]
            if cell["sequential"]:
                self.registers[name] = master
                for pin, bits in pins.items():
                    if not bits or pin not in info:
                        continue
                    net = find(bits[0])
                    if info[pin]["direction"] == "output":
                        self.sources[net] = ("pin", name, pin)
                        self.driver[net] = ("pin", name, pin)
                    elif info[pin]["direction"] == "input" and not info[pin]["clock"] and pin not in SCAN_PINS:
                        self.sinks[("pin", name, pin)] = net
                continue
            inputs = [pin for pin in info if info[pin]["direction"] == "input"]
            for pin, data in info.items():
                if data["direction"] != "output" or pin not in pins or not pins[pin]:
                    continue
                function = compile_function(data["function"], inputs)
                input_nets = [find(pins[input_pin][0]) if pins.get(input_pin) else "#0" for input_pin in inputs]
                output = find(pins[pin][0])
                self.gates.append((name, master, pin, function, inputs, input_nets, output))
                self.driver[output] = ("gate", len(self.gates) - 1)
                for net in input_nets:
                    self.loads[net].append(len(self.gates) - 1)
        self.order = self.sort_gates()

    @staticmethod
    def is_bus(library, master, pin):
        cell = library.get(master)
        return cell is not None and pin in cell["pins"] and cell["pins"][pin]["bus"]

    @staticmethod
    def macro_direction(library, master, pin):
        cell = library.get(master)
        if cell is None or pin not in cell["pins"]:
            return None
        return cell["pins"][pin]["direction"]

    @staticmethod
    def macro_clock(library, master, pin):
        return library[master]["pins"][pin]["clock"]

    def sort_gates(self):
        waiting = [0] * len(self.gates)
        for index, gate in enumerate(self.gates):
            waiting[index] = sum(1 for net in gate[5] if self.driver.get(net, ("none",))[0] == "gate")
        ready = [index for index, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for load in self.loads[self.gates[index][6]]:
                waiting[load] -= 1
                if waiting[load] == 0:
                    ready.append(load)
        if len(order) != len(self.gates):
            raise ValueError(f"{len(self.gates) - len(order)} gates in combinational loops")
        return order

    def simulate(self, source_key):
        values = {"#0": 0, "#1": MASK}
        for net, source in self.sources.items():
            values[net] = random_value(source_key(source))
        for index in self.order:
            name, master, pin, function, inputs, input_nets, output = self.gates[index]
            values[output] = function([values.get(net, 0) for net in input_nets], MASK)
        self.values = values
        return values


def truth_table(function, count):
    """Rows of a gate's function, as BLIF input cubes that give 1."""
    values = [sum(1 << row for row in range(1 << count) if (row >> index) & 1) for index in range(count)]
    table = function(values, (1 << (1 << count)) - 1)
    return ["".join(str((row >> index) & 1) for index in range(count)) for row in range(1 << count) if (table >> row) & 1]


def unproven(base, eco, base_name, eco_name, pairs):
    """Sink pairs that ABC cannot prove equal: a miter of both netlists over shared sources."""
    names = {}

    def signal(side, net):
        if net in ("#0", "#1"):
            return f"const{net[1]}"
        design, namer = (base, base_name) if side == "base" else (eco, eco_name)
        source = design.sources.get(net)
        key = ("in", namer(source)) if source is not None else (side, net)
        if key not in names:
            names[key] = f"s{len(names)}"
        return names[key]

    lines = []
    for side, design in (("base", base), ("eco", eco)):
        for name, master, pin, function, inputs, input_nets, output in design.gates:
            signals = [signal(side, net) for net in input_nets]
            lines.append(f".names {' '.join(signals)} {signal(side, output)}")
            lines.extend(f"{cube} 1" for cube in truth_table(function, len(inputs)))
    outputs = []
    for index, (base_net, eco_net) in enumerate(pairs):
        outputs.append(f"d{index}")
        lines.append(f".names {signal('base', base_net)} {signal('eco', eco_net)} d{index}\n10 1\n01 1")
    inputs = sorted(value for key, value in names.items() if key[0] == "in")
    with tempfile.TemporaryDirectory() as folder:
        miter = os.path.join(folder, "miter.blif")
        proved = os.path.join(folder, "proved.blif")
        with open(miter, "w") as handle:
            handle.write(".model miter\n")
            handle.write(".inputs " + " ".join(inputs) + "\n")
            handle.write(".outputs " + " ".join(outputs) + "\n")
            handle.write(".names const0\n.names const1\n1\n")
            handle.write("\n".join(lines) + "\n.end\n")
        subprocess.run(["yosys-abc", "-c", f"read_blif {miter}; strash; fraig; write_blif {proved}"],
                       check=True, stdout=subprocess.DEVNULL)
        with open(proved) as handle:
            text = handle.read()
    zero = set(re.findall(r"^\.names (d\d+)\n 0$", text, re.M))
    zero |= set(re.findall(r"^\.names (d\d+)\n(?=\.)", text, re.M))
    return [index for index in range(len(pairs)) if f"d{index}" not in zero]


def register_key(name):
    return re.sub(r"\$_[A-Z_]+_$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--eco", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True, help="Tcl patch")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    base = Design(Netlist(args.base), library)
    eco = Design(Netlist(args.eco), library)

    # Registers are matched by name, then by name without Yosys's type suffix.
    # Spare flops have no counterpart.
    base_registers = {name for name in base.registers if not name.startswith("spare_")}
    match = {}
    for name in eco.registers:
        if name in base_registers:
            match[name] = name
    base_by_key = defaultdict(list)
    for name in base_registers - set(match.values()):
        base_by_key[register_key(name)].append(name)
    for name in eco.registers:
        if name not in match and len(base_by_key.get(register_key(name), [])) == 1:
            match[name] = base_by_key[register_key(name)][0]

    # Registers that synthesis named itself are numbered afresh in every run.
    # They are matched by colour refinement: each starts with the colour of
    # its kind, takes a new one from the values at its inputs, and a colour
    # held by exactly one register on each side is a match.
    def kind(master):
        return "gate" if master.startswith("ICG") else "set_reset" if "ASR" in master else "flop"

    colour = {}
    for name in base_registers - set(match.values()):
        colour[("base", name)] = kind(base.registers[name])
    for name in set(eco.registers) - set(match):
        colour[("eco", name)] = kind(eco.registers[name])
    matched_base = set(match.values())

    def base_key(source):
        if source[0] == "pin" and source[1] in base.registers and source[1] not in matched_base \
                and ("base", source[1]) in colour:
            return f"colour|{colour[('base', source[1])]}|{source[2]}"
        return "|".join(source)

    def eco_key(source):
        if source[0] == "pin" and source[1] in match:
            return "|".join(("pin", match[source[1]], source[2]))
        if source[0] == "pin" and ("eco", source[1]) in colour:
            return f"colour|{colour[('eco', source[1])]}|{source[2]}"
        return "|".join(source)

    def input_values(design, values, name):
        pins = sorted((key[2], net) for key, net in design.sinks.items() if key[0] == "pin" and key[1] == name)
        return tuple((pin, hashlib.sha256(str(values.get(net, 0)).encode()).hexdigest()[:16]) for pin, net in pins)

    classes = 0
    for round_number in range(30):
        base_values = base.simulate(base_key)
        eco_values = eco.simulate(eco_key)
        refined = {}
        for side, name in colour:
            design, values = (base, base_values) if side == "base" else (eco, eco_values)
            text = repr((colour[(side, name)], input_values(design, values, name)))
            refined[(side, name)] = hashlib.sha256(text.encode()).hexdigest()[:24]
        members = defaultdict(list)
        for key, value in refined.items():
            members[value].append(key)
        found = 0
        for value, keys in members.items():
            sides = sorted(keys)
            if len(sides) == 2 and sides[0][0] == "base" and sides[1][0] == "eco":
                match[sides[1][1]] = sides[0][1]
                matched_base.add(sides[0][1])
                del refined[sides[0]], refined[sides[1]]
                found += 1
        colour = refined
        if not found and len(members) == classes:
            break
        classes = len(members)
    base_values = base.simulate(base_key)
    eco_values = eco.simulate(eco_key)

    # Sinks whose value differs, and those of new registers
    changed = []
    new_registers = sorted(name for name in eco.registers if name not in match)
    for key, net in sorted(eco.sinks.items()):
        if key[0] == "pin" and key[1] in eco.registers:
            if key[1] not in match:
                continue
            base_sink = ("pin", match[key[1]], key[2])
        elif key[0] == "pin":
            base_sink = key
        else:
            base_sink = key
        if base_sink not in base.sinks:
            changed.append((key, base_sink, net))
            continue
        if base_values.get(base.sinks[base_sink], 0) != eco_values.get(net, 0):
            changed.append((key, base_sink, net))

    # Sinks that simulation finds equal are proved so, since a wide compare
    # (a tag against a memory word, say) is seldom met by random values.
    def final_base_name(source):
        return "|".join(source)

    def final_eco_name(source):
        if source[0] == "pin" and source[1] in eco.registers:
            return "|".join(("pin", match[source[1]], source[2])) if source[1] in match else "new|" + "|".join(source)
        return "|".join(source)

    changed_keys = {key for key, base_sink, net in changed}
    pairs = []
    for key, net in sorted(eco.sinks.items()):
        if key in changed_keys or (key[0] == "pin" and key[1] in eco.registers and key[1] not in match):
            continue
        base_sink = ("pin", match[key[1]], key[2]) if key[0] == "pin" and key[1] in eco.registers else key
        if base_sink in base.sinks:
            pairs.append((key, base_sink, base.sinks[base_sink], net))
    for index in unproven(base, eco, final_base_name, final_eco_name, [(pair[2], pair[3]) for pair in pairs]):
        key, base_sink, base_net, net = pairs[index]
        changed.append((key, base_sink, net))
    print(f"cones: {len(pairs)} sinks compared by proof, {len(changed) - len(changed_keys)} more changed")

    # Existing nets that can feed a copied cone, by value. Constants, spare
    # cells and scan links are left out.
    reusable = {}
    for net, driver in base.driver.items():
        value = base_values.get(net)
        if value is None or value in (0, MASK):
            continue
        if driver[0] == "gate":
            name, master, pin = base.gates[driver[1]][0], base.gates[driver[1]][1], base.gates[driver[1]][2]
            reference = ("pin", name, pin)
        else:
            reference = driver
            name = driver[1]
        if name.startswith("spare_"):
            continue
        # plain gates ahead of buffers, which may be hold delays
        rank = (base.instances.get(name, "").startswith(("BUF", "HB")), reference)
        if value not in reusable or rank < reusable[value][0]:
            reusable[value] = (rank, reference, net)

    # Copy the cones. A net is taken from the database where simulation finds
    # it there, and each such net must then be proved equal, or the next round
    # copies its cone instead.
    def copy_cones(banned):
        cells = []
        nets = {}
        reused = {}
        copied = {}
        counter = [0]

        def new_net():
            counter[0] += 1
            return ("new", f"{args.prefix}_n{counter[0]}")

        def resolve(net):
            if net in nets:
                return nets[net]
            if net in ("#0", "#1"):
                reference = ("const", net[1])
            else:
                driver = eco.driver.get(net)
                value = eco_values.get(net, 0)
                if driver is None:
                    reference = ("const", "0")
                elif driver[0] == "port":
                    reference = driver
                elif driver[0] == "pin" and driver[1] in eco.registers:
                    if driver[1] in match:
                        reference = ("pin", match[driver[1]], driver[2])
                    else:
                        reference = ("flop", driver[1], driver[2])
                elif driver[0] == "pin":
                    reference = driver
                elif value in reusable and net not in banned:
                    reference = reusable[value][1]
                    reused[net] = reusable[value][2]
                else:
                    gate = eco.gates[driver[1]]
                    name, master, pin, function, inputs, input_nets, output = gate
                    nets[net] = reference = new_net()
                    key = name
                    if key not in copied:
                        copied[key] = {"name": f"{args.prefix}_g{len(copied) + 1}", "master": master, "pins": {}}
                        cells.append(copied[key])
                    copied[key]["pins"][pin] = reference
                    for input_pin, input_net in zip(inputs, input_nets):
                        copied[key]["pins"][input_pin] = resolve(input_net)
                    return reference
            nets[net] = reference
            return reference

        reconnect = []
        for key, base_sink, net in changed:
            reference = resolve(net)
            if key[0] == "pin" and key[1] in eco.registers and key[1] not in match:
                continue
            reconnect.append((base_sink, reference))

        flops = []
        for name in new_registers:
            master = eco.registers[name]
            pins = {}
            clock = None
            for cell_master, cell_name, cell_pins in eco.netlist.cells:
                if cell_name != name:
                    continue
                for pin, bits in cell_pins.items():
                    if not bits:
                        continue
                    net = eco.find(bits[0])
                    info = library[master]["pins"].get(pin, {})
                    if info.get("clock"):
                        driver = eco.driver.get(net)
                        if driver is None:
                            raise SystemExit(f"cones: no clock source for {name}")
                        clock = driver
                    elif info.get("direction") == "output":
                        if net not in nets:
                            nets[net] = new_net()
                        pins[pin] = nets[net]
                    elif pin not in SCAN_PINS:
                        pins[pin] = resolve(net)
            flops.append({"name": name, "master": master, "clock": clock, "pins": pins})
        return cells, nets, reconnect, flops, reused

    banned = set()
    for round_number in range(10):
        cells, nets, reconnect, flops, reused = copy_cones(banned)
        reuse = sorted(reused.items())
        refused = unproven(base, eco, final_base_name, final_eco_name, [(base_net, net) for net, base_net in reuse])
        print(f"cones: {len(reuse)} existing nets taken, {len(refused)} of them not proved equal")
        if not refused:
            break
        banned |= {reuse[index][0] for index in refused}

    # Patch
    def tcl(reference):
        return "{" + " ".join("{" + part + "}" for part in reference) + "}"

    with open(args.out, "w") as handle:
        handle.write("set eco_cells {\n")
        for cell in cells:
            pins = " ".join(f"{pin} {tcl(reference)}" for pin, reference in sorted(cell["pins"].items()))
            handle.write(f"  {{{cell['name']} {cell['master']} {{{pins}}}}}\n")
        handle.write("}\nset eco_flops {\n")
        for flop in flops:
            pins = " ".join(f"{pin} {tcl(reference)}" for pin, reference in sorted(flop["pins"].items()))
            handle.write(f"  {{{{{flop['name']}}} {flop['master']} {tcl(flop['clock'])} {{{pins}}}}}\n")
        handle.write("}\nset eco_sinks {\n")
        for sink, reference in reconnect:
            handle.write(f"  {{{tcl(sink)} {tcl(reference)}}}\n")
        handle.write("}\n")

    reused = sum(1 for reference in nets.values() if reference[0] == "pin" and reference[1] not in base.registers)
    with open(args.report, "w") as handle:
        handle.write(f"registers: {len(base.registers)} in the database, {len(eco.registers)} in the new netlist, "
                     f"{len(match)} matched, {len(new_registers)} new\n")
        handle.write(f"changed sinks: {len(changed)}\n")
        for key, base_sink, net in changed:
            handle.write(f"  {' '.join(key[1:])}\n")
        handle.write(f"new registers: {' '.join(new_registers)}\n")
        handle.write(f"copied gates: {len(cells)}, existing nets reused: {reused}\n")
        unmatched = sorted(base_registers - set(match.values()))
        handle.write(f"registers only in the database: {len(unmatched)}\n")
        for name in unmatched:
            handle.write(f"  {name}\n")
    with open(args.report) as handle:
        sys.stdout.write(handle.read())


if __name__ == "__main__":
    main()
