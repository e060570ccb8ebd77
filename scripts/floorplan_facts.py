# Facts of a placed database for check_floorplan.py, run by openroad -python
import json
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram_256x64.lef",
            "fakeregfile_128x64.lef"]

# Cells that pass a clock or a scan bit on unchanged, with their input pin
CLOCK_THROUGH = {"ICG": "CLK", "BUF": "A", "INV": "A", "CKINV": "A", "HB": "A"}


def open_database(path, extra_lefs):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        for name in KIT_LEFS:
            odb.read_lef(db, os.path.join(PLATFORM, "lef", name))
        for name in extra_lefs:
            odb.read_lef(db, name)
        odb.read_def(db.getTech(), path)
    block = db.getChip().getBlock()
    return db, block


def box(rect, dbu):
    return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]


def through_pin(master_name):
    for prefix, pin in CLOCK_THROUGH.items():
        if master_name.startswith(prefix):
            return pin
    return None


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return ("pin", iterm)
    return (None, None)


def clock_root(iterm, cache):
    seen = 0
    while iterm is not None and seen < 64:
        seen += 1
        net = iterm.getNet()
        if net is None:
            return None
        key = net.getName()
        if key in cache:
            return cache[key]
        kind, source = driver_of(net)
        if kind == "port":
            cache[key] = source
            return source
        if kind is None:
            return None
        inst = source.getInst()
        pin = through_pin(inst.getMaster().getName())
        if pin is None:
            return "cell " + inst.getMaster().getName()
        iterm = inst.findITerm(pin)
    return None


def is_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return "CLK" in names and ("QN" in names or "Q" in names) and not master.getName().startswith("ICG")


def trace_chain(block, port_name):
    """Flops from a scan input port to its scan output, through buffers and inverters."""
    bterm = block.findBTerm(port_name)
    if bterm is None or bterm.getNet() is None:
        return {"stitched": False, "flops": [], "end": None, "error": f"{port_name} is not connected"}
    net = bterm.getNet()
    flops = []
    blocks = []
    visited = set()
    while True:
        targets = []
        pending = [net]
        nets_seen = set()
        while pending:
            current = pending.pop()
            if current.getName() in nets_seen:
                continue
            nets_seen.add(current.getName())
            for sink in current.getBTerms():
                if sink.getIoType() == "OUTPUT" and sink.getName().startswith("scan_out"):
                    targets.append(("port", sink.getName()))
            for sink in current.getITerms():
                if sink.isOutputSignal():
                    continue
                inst = sink.getInst()
                master = inst.getMaster().getName()
                # A hardened partition passes the chain from its scan_in[k] to its scan_out[k].
                if inst.getMaster().isBlock():
                    found = re.fullmatch(r"scan_in\[(\d+)\]", sink.getMTerm().getName())
                    if found:
                        targets.append(("block", (inst, found.group(1))))
                    continue
                if sink.getMTerm().getName() == "SI":
                    targets.append(("flop", inst))
                elif through_pin(master) == sink.getMTerm().getName() and not master.startswith("ICG"):
                    output = inst.getFirstOutput()
                    if output is not None and output.getNet() is not None:
                        pending.append(output.getNet())
        if not targets:
            if not flops and not blocks:
                return {"stitched": False, "flops": [], "end": None, "error": f"{port_name} reaches no scan input"}
            last = flops[-1] if flops else blocks[-1]
            return {"stitched": True, "flops": flops, "end": None, "error": f"chain ends at {last} without a scan output"}
        if len(targets) > 1:
            names = [t[1] if t[0] == "port" else (t[1][0].getName() if t[0] == "block" else t[1].getName())
                     for t in targets]
            return {"stitched": True, "flops": flops, "end": None, "error": "chain forks to " + ", ".join(names[:4])}
        kind, target = targets[0]
        if kind == "port":
            return {"stitched": True, "flops": flops, "end": target, "error": None, "blocks": blocks}
        if kind == "block":
            inst, index = target
            key = f"{inst.getName()}/scan_in[{index}]"
            if key in visited:
                return {"stitched": True, "flops": flops, "end": None, "error": f"chain loops at {key}"}
            visited.add(key)
            blocks.append(inst.getName())
            output = inst.findITerm(f"scan_out[{index}]")
            if output is None or output.getNet() is None:
                return {"stitched": True, "flops": flops, "end": None,
                        "error": f"{inst.getName()}/scan_out[{index}] drives nothing"}
            net = output.getNet()
            continue
        name = target.getName()
        if name in visited:
            return {"stitched": True, "flops": flops, "end": None, "error": f"chain loops at {name}"}
        visited.add(name)
        flops.append(name)
        output = target.findITerm("QN") or target.findITerm("Q")
        if output is None or output.getNet() is None:
            return {"stitched": True, "flops": flops, "end": None, "error": f"{name} drives nothing"}
        net = output.getNet()


def main():
    arguments = sys.argv[1:]
    database = arguments[0]
    output_path = arguments[1]
    region = [float(value) for value in arguments[2:6]]
    region = region if any(region) else None
    extra_lefs = arguments[6:]
    db, block = open_database(database, extra_lefs)
    dbu = block.getDbUnitsPerMicron()
    tech = db.getTech()

    facts = {"design": block.getName(), "die": box(block.getDieArea(), dbu), "core": box(block.getCoreArea(), dbu)}

    # cells and macros
    cell_area = 0.0
    macro_area = 0.0
    macros = []
    flops = {}
    in_region = []
    clocks = {}
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        placed = inst.isPlaced()
        if not placed:
            unplaced += 1
        bounds = box(inst.getBBox(), dbu)
        if region and placed and bounds[0] < region[2] and bounds[2] > region[0] and bounds[1] < region[3] and bounds[3] > region[1]:
            in_region.append(inst.getName())
        if master.isBlock():
            macro_area += area
            pins = None
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getMPins():
                    continue
                pin_box = box(iterm.getBBox(), dbu)
                pins = pin_box if pins is None else [min(pins[0], pin_box[0]), min(pins[1], pin_box[1]),
                                                     max(pins[2], pin_box[2]), max(pins[3], pin_box[3])]
            macros.append({"name": inst.getName(), "master": master.getName(), "orient": inst.getOrient(),
                           "bbox": bounds, "pins": pins, "placed": placed})
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST") or inst.isPhysicalOnly():
            continue
        cell_area += area
        if is_flop(master):
            clock = clock_root(inst.findITerm("CLK"), clocks)
            data = inst.findITerm("D")
            source = None
            if data is not None and data.getNet() is not None:
                kind, driver = driver_of(data.getNet())
                if kind == "pin" and is_flop(driver.getInst().getMaster()):
                    source = driver.getInst().getName()
            flops[inst.getName()] = {"master": master.getName(), "scan": inst.findITerm("SI") is not None,
                                     "clock": clock, "data_from": source}
    facts.update(cell_area=cell_area, macro_area=macro_area, macros=macros, unplaced=unplaced, in_region=in_region[:50],
                 in_region_count=len(in_region), flops=flops)

    # ports
    pins = []
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append({"layer": shape.getTechLayer().getName(), "bbox": box(shape, dbu)})
        pins.append({"name": bterm.getName(), "direction": bterm.getIoType(), "signal": bterm.getSigType(),
                     "shapes": shapes})
    facts["pins"] = pins

    # supply wires, blockages and obstructions
    supply_layers = set()
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia():
                    continue
                supply_layers.add(shape.getTechLayer().getName())
    facts["supply_layers"] = sorted(supply_layers)
    facts["blockages"] = [{"bbox": box(blockage.getBBox(), dbu), "soft": blockage.isSoft()}
                          for blockage in block.getBlockages()]
    facts["obstructions"] = [{"layer": obstruction.getBBox().getTechLayer().getName()
                              if obstruction.getBBox().getTechLayer() else None,
                              "bbox": box(obstruction.getBBox(), dbu)} for obstruction in block.getObstructions()]
    facts["routing_layers"] = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]

    # scan chains
    chains = {}
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_in"):
            chains[bterm.getName()] = trace_chain(block, bterm.getName())
    facts["chains"] = chains

    with open(output_path, "w") as handle:
        json.dump(facts, handle)


main()
