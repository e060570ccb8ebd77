#!/usr/bin/env python3
"""Holds a level's flow settings and placed database to the floorplan and scan targets."""
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets from the requirements and the architecture. The top's die outline
# is the one that the specification's limits give as goals.
OUTLINE_LIMITS = os.path.join(ROOT, "signoff", "acs.limits.toml")
OUTLINE_FIGURES = ("die_width_um", "die_height_um", "die_area_um2")
KEEPOUT_UM = 45.0
UTILISATION_TOLERANCE = 0.02
EDGE_TOLERANCE_UM = 0.5
SYNCHRONISER_CELLS = ("DFFASRHQN",)
CHAIN_CLOCKS = {"scan_in[0]": "clk", "scan_in[1]": "ring_clk"}

TARGETS = {
    "acs": {
        "max_layer": "M7",
        "pin_sides": [("north", ["dsp_*", "rel_*"]),
                      ("south", ["axi_*"]),
                      ("west", ["ing_*", "ring_*", "clk", "rst_n", "scan_*"])],
        "keepout": True,
        "outline": OUTLINE_LIMITS,
        "blocks": ["u_bank0", "u_bank1", "u_order", "u_bank2", "u_bank3"],
        "mirrored": [],
    },
    "acs_bank": {
        "utilisation": 0.46,
        "max_layer": "M6",
        "pin_sides": [("north", ["ctx_valid", "ctx_desc*", "ctx_data*", "ctx_way", "ctx_set*", "ctx_unlocked",
                                 "ctx_error", "rls_*"]),
                      ("south", ["ar_*", "aw_*", "w_*", "r_*", "b_*", "evt_*"])],
        "column_halves": {"ctx_data": 512},
        "channel_buses": ["r_data", "w_data", "rls_data", "rls_mask"],
        "channel_span": (0.22, 0.78),
        "west_column": ["g_line_ram[0]", "g_line_ram[1]"],
        "macros": {"fakeram_256x128": 4, "fakeregfile_128x64": 1},
        "facing": ["fakeram_256x128"],
        "north_end": ["fakeregfile_128x64"],
    },
    "acs_order": {
        "utilisation": 0.50,
        "max_layer": "M6",
        "pin_sides": [],
        "macros": {"fakeram_256x64": 4},
        "facing": ["fakeram_256x64"],
        "north_end": [],
    },
}


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def skipped(self, name, reason):
        print(f"NOT CHECKED  {name}: {reason}")


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in patterns)


def column_half(bit, width):
    """Line RAMs 0 and 1, the low half of a line, stand in the west column."""
    return "west" if bit < width // 2 else "east"


def bus_bit(name, buses):
    found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return int(found.group(2)) if found and found.group(1) in buses else None


def layer_index(name):
    return int(name[1:]) if name.startswith("M") and name[1:].isdigit() else None


def read_settings(files):
    """Sources the flow's Tcl settings and returns the variables that the targets cover."""
    script = "".join(f"source {{{path}}}\n" for path in files) + r"""
foreach name {die_width die_height utilisation max_routing_layer min_routing_layer keep_out keep_out_layers row_order mirrored} {
    if {[info exists $name]} { puts "value\t$name\t[set $name]" }
}
if {[info exists pin_plan]} {
    foreach {side low high ports} $pin_plan {
        foreach port $ports { puts "pin\t$side\t$low\t$high\t$port" }
    }
}
"""
    environment = dict(os.environ)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment)
    if result.returncode != 0:
        raise RuntimeError(result.stderr.strip() or "tclsh failed")
    values = {}
    plan = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "value":
            values[fields[1]] = fields[2]
        elif fields[0] == "pin":
            plan.append((fields[1], float(fields[2]), float(fields[3]), fields[4]))
    return values, plan


def read_facts(database, region, extra_lefs):
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "facts.json")
        command = ["openroad", "-no_init", "-no_splash", "-python", "-exit",
                   os.path.join(ROOT, "scripts", "floorplan_facts.py"), database, output]
        command += [str(value) for value in (region or [0, 0, 0, 0])] + extra_lefs
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(output):
            raise RuntimeError((result.stdout + result.stderr).strip()[-2000:])
        with open(output) as handle:
            return json.load(handle)


def check_settings(report, level, target, values, plan):
    if "utilisation" in target:
        found = values.get("utilisation")
        report.item("settings utilisation", found is not None and abs(float(found) - target["utilisation"]) < 1e-6,
                    f"{found} against {target['utilisation']}")
    found = values.get("max_routing_layer")
    report.item("settings top routing layer", found == target["max_layer"], f"{found} against {target['max_layer']}")
    lowest = values.get("min_routing_layer")
    report.item("settings lowest routing layer",
                lowest is not None and layer_index(lowest) is not None
                and 1 <= layer_index(lowest) <= layer_index(target["max_layer"]),
                f"{lowest}, within M1 to {target['max_layer']}")
    if target.get("outline"):
        width, height = values.get("die_width"), values.get("die_height")
        try:
            width, height = (float(width), float(height)) if width is not None and height is not None else (None, None)
        except ValueError:
            width, height = None, None
        check_outline(report, "settings die outline", target["outline"], width, height)
    if target.get("keepout"):
        size = values.get("keep_out")
        layers = values.get("keep_out_layers", "").split()
        report.item("settings keep-out", size is not None and float(size) >= KEEPOUT_UM
                    and all(f"M{index}" in layers for index in range(1, 5)),
                    f"{size} um on {' '.join(layers) or 'no layer'}, wants {KEEPOUT_UM:.0f} um on M1 to M4")
    if "blocks" in target:
        order = values.get("row_order", "").split()
        mirrored = sorted(values.get("mirrored", "").split())
        report.item("settings partition order", order == target["blocks"], "west to east: " + (" ".join(order) or "none"))
        report.item("settings mirrored partitions", mirrored == sorted(target["mirrored"]),
                    "mirrored: " + (" ".join(mirrored) or "none"))
    if not target["pin_sides"]:
        report.skipped("settings pin sides", f"the architecture fixes no pin side for {level}")
        return
    wrong = []
    for side, low, high, port in plan:
        for wanted, patterns in target["pin_sides"]:
            if matches(port, patterns) or any(fnmatch.fnmatchcase(pattern, port) for pattern in patterns):
                if side != wanted:
                    wrong.append(f"{port} {side} (wants {wanted})")
                break
    report.item("settings pin sides", not wrong and bool(plan),
                "no pin plan" if not plan else ("every planned port on its side" if not wrong else "; ".join(wrong[:6])))

    # context bits on the half of the north edge beside their line RAMs
    if "column_halves" in target:
        wrong = []
        covered = {bus: set() for bus in target["column_halves"]}
        for side, low, high, port in plan:
            found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
            if found and found.group(1) in covered:
                bus, first, last = found.group(1), int(found.group(2)), int(found.group(3))
                halves = {column_half(bit, target["column_halves"][bus]) for bit in range(first, last + 1)}
                covered[bus].update(range(first, last + 1))
                if len(halves) != 1:
                    wrong.append(f"{port} spans both columns")
                elif (halves == {"west"} and high > 0.5) or (halves == {"east"} and low < 0.5):
                    wrong.append(f"{port} over {low}-{high} of the edge (wants the {halves.pop()} half)")
        for bus, width in target["column_halves"].items():
            if len(covered[bus]) != width:
                wrong.append(f"{bus} has {len(covered[bus])} of {width} bits in ranges by column")
        report.item("settings context pins by column", not wrong,
                    "every context bit on its column's half" if not wrong else "; ".join(wrong[:6]))

    # beat data between the columns
    if "channel_buses" in target:
        low_limit, high_limit = target["channel_span"]
        wrong = [f"{port} over {low}-{high}" for side, low, high, port in plan
                 if matches(port, [bus + "*" for bus in target["channel_buses"]])
                 and (low < low_limit or high > high_limit)]
        report.item("settings data pins over the channel", not wrong,
                    f"beat data within {low_limit}-{high_limit} of the edge" if not wrong else "; ".join(wrong[:6]))


def outline_goals(path):
    """The die goals of a limits file: figure -> (min, max), None where a bound is not given."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    goals = {goal["figure"]: (goal.get("min"), goal.get("max"))
             for goal in limits.get("goal", []) if goal.get("figure") in OUTLINE_FIGURES}
    missing = [figure for figure in OUTLINE_FIGURES if figure not in goals]
    if missing:
        raise ValueError(f"{path} gives no goal for {', '.join(missing)}")
    return goals


def check_outline(report, name, path, width, height):
    """Holds a die of width x height um to the outline goals."""
    try:
        goals = outline_goals(path)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        report.item(name, False, f"outline goals could not be read: {error}")
        return
    if width is None or height is None:
        report.item(name, False, "no die size given")
        return
    figures = {"die_width_um": width, "die_height_um": height, "die_area_um2": width * height}
    wrong = []
    for figure, value in figures.items():
        low, high = goals[figure]
        if (low is not None and value < low) or (high is not None and value > high):
            wrong.append(f"{figure} {value:.2f} outside {low if low is not None else '-'} to {high if high is not None else '-'}")
    report.item(name, not wrong, f"{width:.2f} x {height:.2f} um" + (": " + "; ".join(wrong) if wrong else
                                                                     ", within the outline goals"))


def pin_side(shape, die):
    x0, y0, x1, y1 = shape
    if abs(y1 - die[3]) <= EDGE_TOLERANCE_UM:
        return "north"
    if abs(y0 - die[1]) <= EDGE_TOLERANCE_UM:
        return "south"
    if abs(x0 - die[0]) <= EDGE_TOLERANCE_UM:
        return "west"
    if abs(x1 - die[2]) <= EDGE_TOLERANCE_UM:
        return "east"
    return "inside"


def check_database(report, level, target, facts, unstitched):
    die = facts["die"]
    core = facts["core"]
    report.item("placed", facts["unplaced"] == 0, f"{facts['unplaced']} instances unplaced")
    if target.get("outline"):
        check_outline(report, "die outline", target["outline"], die[2] - die[0], die[3] - die[1])

    # utilisation outside the macros
    if "utilisation" in target:
        free = (core[2] - core[0]) * (core[3] - core[1]) - facts["macro_area"]
        found = facts["cell_area"] / free if free > 0 else float("inf")
        report.item("utilisation", abs(found - target["utilisation"]) <= UTILISATION_TOLERANCE,
                    f"{100 * found:.1f}% of the core outside macros, target {100 * target['utilisation']:.0f}%"
                    f" within {100 * UTILISATION_TOLERANCE:.0f} points")

    # routing layers of ports and supply
    top = layer_index(target["max_layer"])
    high = sorted({shape["layer"] for pin in facts["pins"] for shape in pin["shapes"]
                   if layer_index(shape["layer"]) is None or layer_index(shape["layer"]) > top})
    report.item("port layers", not high, f"all within M1 to {target['max_layer']}" if not high else "on " + ", ".join(high))
    supply = facts["supply_layers"]
    above = [name for name in supply if layer_index(name) is None or layer_index(name) > top]
    report.item("supply layers", bool(supply) and not above and target["max_layer"] in supply,
                f"supply wires on {', '.join(supply) or 'nothing'}, top strap wanted on {target['max_layer']}")

    # pin sides
    if target["pin_sides"]:
        wrong = []
        for pin in facts["pins"]:
            for wanted, patterns in target["pin_sides"]:
                if matches(pin["name"], patterns):
                    sides = {pin_side(shape["bbox"], die) for shape in pin["shapes"]} or {"unplaced"}
                    if sides != {wanted}:
                        wrong.append(f"{pin['name']} {'/'.join(sorted(sides))} (wants {wanted})")
                    break
        report.item("pin sides", not wrong, "every port on its side" if not wrong else
                    f"{len(wrong)} ports: " + "; ".join(wrong[:6]))

        # context bits by column, beat data between the columns
        middle = (die[0] + die[2]) / 2
        columns = [macro["bbox"] for macro in facts["macros"] if macro["master"] in target.get("facing", [])]
        channel = (max((box[2] for box in columns if box[2] < middle), default=die[0]),
                   min((box[0] for box in columns if box[0] > middle), default=die[2]))
        off_half = []
        off_channel = []
        for pin in facts["pins"]:
            found = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
            centres = [(shape["bbox"][0] + shape["bbox"][2]) / 2 for shape in pin["shapes"]]
            if not found or not centres:
                continue
            bus, bit = found.group(1), int(found.group(2))
            if bus in target.get("column_halves", {}):
                half = column_half(bit, target["column_halves"][bus])
                if any((centre < middle) != (half == "west") for centre in centres):
                    off_half.append(f"{pin['name']} off the {half} half")
            if bus in target.get("channel_buses", []):
                if any(centre < channel[0] or centre > channel[1] for centre in centres):
                    off_channel.append(f"{pin['name']} outside {channel[0]:.2f}-{channel[1]:.2f} um")
        if "column_halves" in target:
            report.item("context pins by column", not off_half, "every context bit on its column's half"
                        if not off_half else f"{len(off_half)} pins: " + "; ".join(off_half[:6]))
        if "channel_buses" in target:
            report.item("data pins over the channel", not off_channel, "beat data between the columns"
                        if not off_channel else f"{len(off_channel)} pins: " + "; ".join(off_channel[:6]))
    else:
        report.skipped("pin sides", f"the architecture fixes no pin side for {level}")

    # macros
    if "macros" in target:
        counts = {}
        for macro in facts["macros"]:
            counts[macro["master"]] = counts.get(macro["master"], 0) + 1
        report.item("macro count", counts == target["macros"], f"{counts} against {target['macros']}")
        centre = (core[0] + core[2]) / 2
        wrong = []
        for macro in facts["macros"]:
            x0, y0, x1, y1 = macro["bbox"]
            if macro["orient"] not in ("R0", "MY", "MX", "R180"):
                wrong.append(f"{macro['name']} turned {macro['orient']}")
                continue
            if macro["master"] in target["facing"] and macro["pins"]:
                pins_east = (macro["pins"][0] + macro["pins"][2]) / 2 > (x0 + x1) / 2
                macro_east = (x0 + x1) / 2 > centre
                if pins_east == macro_east:
                    wrong.append(f"{macro['name']} {macro['orient']} has its pins on the {'east' if pins_east else 'west'}, away from the logic")
            if macro["master"] in target["north_end"] and (y0 + y1) / 2 < core[1] + 0.75 * (core[3] - core[1]):
                wrong.append(f"{macro['name']} stands below the north quarter of the core")
        report.item("macro orientation", not wrong,
                    "every memory's pins face the logic" if not wrong else "; ".join(wrong[:6]))
        if "west_column" in target:
            misplaced = []
            for macro in facts["macros"]:
                if macro["master"] not in target["facing"]:
                    continue
                west = any(macro["name"].replace("\\", "").startswith(name) for name in target["west_column"])
                if west != ((macro["bbox"][0] + macro["bbox"][2]) / 2 < centre):
                    misplaced.append(f"{macro['name']} in the {'east' if west else 'west'} column")
            report.item("line RAM columns", not misplaced, ", ".join(target["west_column"]) + " in the west column"
                        if not misplaced else "; ".join(misplaced))

    # hardened blocks at the top
    if "blocks" in target:
        placed = {macro["name"]: macro for macro in facts["macros"]}
        missing = [name for name in target["blocks"] if name not in placed]
        if missing:
            report.item("partitions", False, "missing " + ", ".join(missing))
        else:
            columns = sorted(target["blocks"], key=lambda name: placed[name]["bbox"][0])
            wrong = [f"{name} {placed[name]['orient']}" for name in target["blocks"]
                     if placed[name]["orient"] != ("MY" if name in target["mirrored"] else "R0")]
            report.item("partition order", columns == target["blocks"], "west to east: " + ", ".join(columns))
            report.item("partition orientation", not wrong, "orientations as the settings give them"
                        if not wrong else "; ".join(wrong))

    # keep-out at the north-east corner
    if target.get("keepout"):
        region = [die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3]]
        report.item("keep-out cells", facts["in_region_count"] == 0,
                    f"{facts['in_region_count']} instances overlap it" +
                    (": " + ", ".join(facts["in_region"][:5]) if facts["in_region"] else ""))

        def covers(bbox):
            return bbox[0] <= region[0] and bbox[1] <= region[1] and bbox[2] >= region[2] and bbox[3] >= region[3]

        hard = [blockage for blockage in facts["blockages"] if not blockage["soft"] and covers(blockage["bbox"])]
        report.item("keep-out placement blockage", bool(hard), "a hard blockage covers it" if hard else "no hard blockage covers it")
        uncovered = [f"M{index}" for index in range(1, 5)
                     if not any(obstruction["layer"] == f"M{index}" and covers(obstruction["bbox"])
                                for obstruction in facts["obstructions"])]
        report.item("keep-out routing", not uncovered, "M1 to M4 obstructed" if not uncovered
                    else "no obstruction on " + ", ".join(uncovered))

    # scan
    flops = facts["flops"]
    plain = [name for name, flop in flops.items() if not flop["scan"] and not flop["master"].startswith(SYNCHRONISER_CELLS)]
    report.item("scan flops", not plain, f"{len(flops)} flops, all scan but the reset synchronisers" if not plain
                else f"{len(plain)} plain flops: " + ", ".join(plain[:5]))
    chains = facts["chains"]
    if not chains:
        report.item("scan chains", False, "no scan_in port")
        return
    if not any(chain["stitched"] for chain in chains.values()):
        if unstitched:
            report.skipped("scan chains", "the chains are stitched after global placement, later than this database")
            return
        report.item("scan chains", False, "not stitched: " + "; ".join(chain["error"] for chain in chains.values()))
        return
    on_chain = {}
    for port, chain in sorted(chains.items()):
        expected = CHAIN_CLOCKS.get(port)
        problems = []
        if chain["error"]:
            problems.append(chain["error"])
        if chain["end"] and chain["end"] != port.replace("scan_in", "scan_out"):
            problems.append(f"ends at {chain['end']}")
        foreign = [name for name in chain["flops"] if flops.get(name, {}).get("clock") != expected]
        if foreign:
            problems.append(f"{len(foreign)} flops not on {expected}: " + ", ".join(
                f"{name} ({flops.get(name, {}).get('clock')})" for name in foreign[:3]))
        if chain["flops"]:
            last = flops.get(chain["flops"][-1], {})
            source = last.get("data_from")
            if source and flops.get(source, {}).get("clock") != last.get("clock"):
                problems.append(f"ends on {chain['flops'][-1]}, a synchroniser's first stage")
        for name in chain["flops"]:
            on_chain.setdefault(name, []).append(port)
        report.item(f"scan chain {port}", not problems,
                    f"{len(chain['flops'])} flops on {expected}" +
                    (f", through {', '.join(chain['blocks'])}" if chain.get("blocks") else "")
                    if not problems else "; ".join(problems))
    scan = [name for name, flop in flops.items() if flop["scan"]]
    off = [name for name in scan if name not in on_chain]
    twice = [name for name, ports in on_chain.items() if len(ports) > 1]
    report.item("scan coverage", not off and not twice,
                f"{len(scan)} scan flops, each on one chain" if not off and not twice
                else f"{len(off)} off every chain, {len(twice)} on two")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--database", help="placed .odb, or .def with the kit's LEFs")
    parser.add_argument("--settings", nargs="*", help="Tcl settings, default the flow's shared and level files")
    parser.add_argument("--lef", nargs="*", default=[], help="more LEFs for a .def")
    parser.add_argument("--unstitched", action="store_true", help="the database is from before chain stitching")
    args = parser.parse_args()

    target = TARGETS[args.level]
    report = Report(args.level)
    print(f"check_floorplan {args.level}")

    settings = args.settings if args.settings is not None else [
        os.path.join(ROOT, "flow", "settings.tcl"), os.path.join(ROOT, "flow", args.level, "settings.tcl")]
    missing = [path for path in settings if not os.path.exists(path)]
    if missing:
        report.item("settings", False, "missing " + ", ".join(missing))
    else:
        try:
            values, plan = read_settings(settings)
            check_settings(report, args.level, target, values, plan)
        except RuntimeError as error:
            report.item("settings", False, f"could not be read: {error}")

    if args.database is None:
        report.skipped("database", f"no placed database of {args.level} is given, so only its settings are held")
    elif not os.path.exists(args.database):
        report.item("database", False, f"{args.database} is missing")
    else:
        try:
            facts = read_facts(args.database, None, args.lef)
            if target.get("keepout"):
                die = facts["die"]
                facts = read_facts(args.database, [die[2] - KEEPOUT_UM, die[3] - KEEPOUT_UM, die[2], die[3]], args.lef)
            check_database(report, args.level, target, facts, args.unstitched)
        except RuntimeError as error:
            report.item("database", False, f"could not be read: {error}")

    verdict = "PASS" if report.failed == 0 and report.passed > 0 else "FAIL"
    print(f"check_floorplan {args.level}: {verdict}, {report.passed} passed, {report.failed} failed")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
