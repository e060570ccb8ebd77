# Layout targets of a level's final database that the sign-off command does not measure
import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import check_floorplan as floorplan

SLVT_SHARE_MAX = 0.35
CHANNEL_MAX_UM = 12.0
KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")

# The floorplan rounds the core width up by at most eight sites, which moves
# the starting utilisation of either partition by less than 0.7 points.
UTILISATION_TOLERANCE = 0.01


class Report:
    def __init__(self):
        self.failed = []
        self.passed = []

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        (self.passed if ok else self.failed).append(name)


def open_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return db, chip.getBlock()


def microns(rect, dbu):
    return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]


def overlaps(box, region):
    return box[0] < region[2] and box[2] > region[0] and box[1] < region[3] and box[3] > region[1]


def is_logic(master):
    """A standard cell with a signal pin. Fill, decap and taps have none."""
    if master.isBlock():
        return False
    return any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def area(master, dbu):
    return master.getWidth() * master.getHeight() / (dbu * dbu)


def free_core_area(block, dbu):
    core = block.getCoreArea()
    macros = sum(area(inst.getMaster(), dbu) for inst in block.getInsts() if inst.getMaster().isBlock())
    return core.dx() * core.dy() / (dbu * dbu) - macros


def check_slvt(report, block):
    flavours = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_logic(master):
            continue
        flavour = master.getName().rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
    cells = sum(flavours.values())
    slvt = flavours.get("SL", 0)
    if cells == 0:
        report.item("slvt", False, "no logic cell found")
        return
    share = slvt / cells
    counts = ", ".join(f"{name} {count}" for name, count in sorted(flavours.items()))
    report.item("slvt", share <= SLVT_SHARE_MAX,
                f"{slvt} of {cells} logic cells are SLVT, {100 * share:.1f}% against at most "
                f"{100 * SLVT_SHARE_MAX:.0f}% ({counts}; fill, decap and taps not counted)")


def check_start_utilisation(report, level, path):
    """Cells over the core outside macros, each plain flop at its scan twin's size, as the floorplan counts them."""
    target = floorplan.TARGETS[level]["utilisation"]
    db, block = open_block(path)
    dbu = block.getDbUnitsPerMicron()
    cells = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_logic(master):
            continue
        twin = re.sub(r"^DFFHQN(x[0-9])_", r"SDFH\1_", master.getName())
        if twin != master.getName() and db.findMaster(twin) is not None:
            master = db.findMaster(twin)
        cells += area(master, dbu)
    found = cells / free_core_area(block, dbu)
    report.item("start utilisation", abs(found - target) <= UTILISATION_TOLERANCE,
                f"{100 * found:.1f}% of the core outside macros in {os.path.basename(path)}, target "
                f"{100 * target:.0f}% within {100 * UTILISATION_TOLERANCE:.0f} point")
    return found


def report_final_utilisation(report, block, start, path):
    dbu = block.getDbUnitsPerMicron()
    cells = sum(area(inst.getMaster(), dbu) for inst in block.getInsts() if is_logic(inst.getMaster()))
    found = cells / free_core_area(block, dbu)
    growth = "" if start is None else f", {100 * (found - start):+.1f} points from the start"
    report.item("final utilisation", True,
                f"{100 * found:.1f}% of the core outside macros in {os.path.basename(path)}{growth}"
                " (fill, decap and taps excluded; figure only)")


def check_channels(report, block):
    dbu = block.getDbUnitsPerMicron()
    names = floorplan.TARGETS["acs"]["blocks"]
    boxes = {}
    for name in names:
        inst = block.findInst(name)
        if inst is None or not inst.isPlaced():
            report.item("channels", False, f"{name} is {'missing' if inst is None else 'not placed'}")
            return
        boxes[name] = microns(inst.getBBox(), dbu)
    for west, east in zip(names, names[1:]):
        gap = boxes[east][0] - boxes[west][2]
        report.item(f"channel {west}/{east}", 0 <= gap <= CHANNEL_MAX_UM,
                    f"{gap:.3f} um against at most {CHANNEL_MAX_UM:.0f} um"
                    + (", the two overlap or stand out of order" if gap < 0 else ""))


def via_boxes(via, origin):
    x, y = origin
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            yield layer.getName(), [x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()]


def net_shapes(net):
    """Layer and box in database units of every routed wire and via of a net."""
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    yield from via_boxes(via, shape.getViaXY())
                else:
                    yield step.layer.getName(), [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                yield from via_boxes(via, sbox.getViaXY())
            else:
                yield sbox.getTechLayer().getName(), [sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                yield box.getTechLayer().getName(), [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def check_keepout(report, block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    side = round(floorplan.KEEPOUT_UM * dbu)
    region = [die.xMax() - side, die.yMax() - side, die.xMax(), die.yMax()]
    where = f"({region[0] / dbu:g}, {region[1] / dbu:g}) to ({region[2] / dbu:g}, {region[3] / dbu:g})"

    # cells of any kind, fill and taps included
    cells = [inst.getName() for inst in block.getInsts()
             if inst.isPlaced() and overlaps([inst.getBBox().xMin(), inst.getBBox().yMin(),
                                              inst.getBBox().xMax(), inst.getBBox().yMax()], region)]
    report.item("keep-out cells", not cells, f"{len(cells)} instances in {where}"
                + (": " + ", ".join(cells[:5]) if cells else ""))

    # wires, vias and ports of nets on M1 to M4
    found = {"signal": {}, "supply": {}}
    for net in block.getNets():
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else "signal"
        for layer, box in net_shapes(net):
            if layer in KEEPOUT_LAYERS and overlaps(box, region):
                found[kind].setdefault(net.getName(), set()).add(layer)
    for kind, nets in found.items():
        detail = "; ".join(f"{name} on {' '.join(sorted(layers))}" for name, layers in sorted(nets.items())[:5])
        report.item(f"keep-out {kind} routing", not nets,
                    f"{len(nets)} {kind} nets with M1 to M4 shapes in it" + (": " + detail if nets else ""))


def check_pin_sides(report, block):
    dbu = block.getDbUnitsPerMicron()
    die = microns(block.getDieArea(), dbu)
    sides = floorplan.TARGETS["acs"]["pin_sides"]
    wrong = []
    loose = []
    ports = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports += 1
        name = bterm.getName()
        wanted = next((side for side, patterns in sides if floorplan.matches(name, patterns)), None)
        if wanted is None:
            loose.append(name)
            continue
        found = {floorplan.pin_side(microns(box, dbu), die)
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()} or {"unplaced"}
        if found != {wanted}:
            wrong.append(f"{name} {'/'.join(sorted(found))} (wants {wanted})")
    problems = wrong + [f"{name} has no side" for name in loose]
    report.item("pin sides", ports > 0 and not problems,
                f"{ports} ports, each on its side" if ports and not problems
                else f"{len(problems)} of {ports} ports: " + "; ".join(problems[:6]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(floorplan.TARGETS))
    parser.add_argument("--database", required=True, help="final database, or a placed one while there is none")
    parser.add_argument("--floorplan", help="the partition's floorplan database, for the starting utilisation")
    args = parser.parse_args()

    report = Report()
    print(f"check_layout {args.level}: {args.database}")
    partition = "utilisation" in floorplan.TARGETS[args.level]

    start = None
    if partition:
        if not args.floorplan or not os.path.exists(args.floorplan):
            report.item("start utilisation", False, f"floorplan database {args.floorplan} is missing")
        else:
            try:
                start = check_start_utilisation(report, args.level, args.floorplan)
            except RuntimeError as error:
                report.item("start utilisation", False, f"cannot be read: {error}")

    if not os.path.exists(args.database):
        report.item("database", False, f"{args.database} is missing, so no layout target can be measured")
    else:
        try:
            db, block = open_block(args.database)
        except RuntimeError as error:
            block = None
            report.item("database", False, f"cannot be read: {error}")
        if block is not None:
            check_slvt(report, block)
            if partition:
                report_final_utilisation(report, block, start, args.database)
            else:
                check_channels(report, block)
                check_keepout(report, block)
                check_pin_sides(report, block)

    verdict = "PASS" if not report.failed and report.passed else "FAIL"
    print(f"LAYOUT {verdict} {args.level}: {len(report.passed)} passed, {len(report.failed)} failed"
          + (" (" + ", ".join(report.failed) + ")" if report.failed else ""))
    return 0 if verdict == "PASS" else 1


sys.exit(main())
