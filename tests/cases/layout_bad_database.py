# Copies of a good database with one layout target broken, for the layout check's self-test (openroad -python)
import os
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SLVT_LEF = os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_SL_1x_220121a.lef")


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock()
            and any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in inst.getMaster().getMTerms())]


def keepout_corner(block, dbu):
    die = block.getDieArea()
    return die.xMax() - 30 * dbu, die.yMax() - 30 * dbu


# Two cells in five become SLVT, over the 35% limit. Spares are left alone,
# because a dont_touch cell keeps its master.
def make_slvt(db, block, dbu):
    odb.read_lef(db, SLVT_LEF)
    swapped = 0
    cells = [inst for inst in logic_cells(block) if not inst.isDoNotTouch()]
    for index, inst in enumerate(cells):
        if index % 5 >= 2:
            continue
        name = inst.getMaster().getName()
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"layout case: {swapped} cells swapped to SLVT")


# A quarter of the cells removed from the floorplan, so that it is far below its utilisation.
def make_utilisation(db, block, dbu):
    removed = logic_cells(block)[::4]
    for inst in removed:
        odb.dbInst_destroy(inst)
    print(f"layout case: {len(removed)} cells removed")


# Bank 0 moved 4.32 um west, which widens its channel to bank 1 past 12 um.
def make_channel(db, block, dbu):
    inst = block.findInst("u_bank0")
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x - round(4.32 * dbu), y)
    print("layout case: u_bank0 moved 4.32 um west")


# One cell moved into the keep-out, a signal wire on M3 ending in a via to M4,
# and a supply stripe on M2 drawn across it.
def make_keepout(db, block, dbu):
    x, y = keepout_corner(block, dbu)
    tech = db.getTech()

    cell = logic_cells(block)[0]
    cell.setPlacementStatus("PLACED")
    cell.setLocation(x, y)

    net = odb.dbNet_create(block, "layout_case_signal")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M3"), "ROUTED")
    encoder.addPoint(x + dbu, y - 20 * dbu)
    encoder.addPoint(x + dbu, y + 20 * dbu)
    encoder.addTechVia(tech.findVia("VIA34"))
    encoder.end()

    supply = next(net for net in block.getNets() if net.getSigType() == "POWER")
    stripe = odb.dbSWire_create(supply, "ROUTED")
    odb.dbSBox_create(stripe, tech.findLayer("M2"), x - 20 * dbu, y + 2 * dbu, x + 10 * dbu, y + 2 * dbu + 72, "STRIPE")
    print(f"layout case: {cell.getName()} moved into the keep-out, M3 wire with a via to M4 and M2 stripe of {supply.getName()} drawn in it")


# The dispatch valid's pin moved from the north edge to the south edge.
def make_pin(db, block, dbu):
    bterm = block.findBTerm("dsp_valid")
    die = block.getDieArea()
    for bpin in list(bterm.getBPins()):
        for box in bpin.getBoxes():
            layer = box.getTechLayer()
            width = box.xMax() - box.xMin()
            height = box.yMax() - box.yMin()
            x = box.xMin()
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x, die.yMin(), x + width, die.yMin() + height)
    bpin.setPlacementStatus("PLACED")
    print("layout case: dsp_valid moved to the south edge")


CASES = {"slvt": make_slvt, "utilisation": make_utilisation, "channel": make_channel,
         "keepout": make_keepout, "pin": make_pin}


def main():
    case, source, target = sys.argv[1:4]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    CASES[case](db, block, block.getDbUnitsPerMicron())
    odb.write_db(db, target)


main()
