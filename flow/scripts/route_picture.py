"""Small picture of a routed level from its GDS, with macros and the keep-out from its final database."""
import argparse
import os
import sys

import odb
import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--flow-build", required=True)
parser.add_argument("--width", type=int, default=300)
parser.add_argument("--output", required=True)
args = parser.parse_args()

level_dir = os.path.join(args.flow_build, args.level)
final = os.path.join(level_dir, "17_final.odb")
gds = os.path.join(level_dir, args.level + ".gds")
for path in (final, gds):
    if not os.path.isfile(path):
        sys.exit(f"route picture {args.level}: {path} is missing")

# An earlier run's GDS would show another layout.
if os.path.getmtime(gds) < os.path.getmtime(final):
    sys.exit(f"route picture {args.level}: {gds} is older than {final}")

# Metal layers of the kit's GDS map, drawn from the bottom up
METALS = [("M1", 19, 0xa0a0a0), ("M2", 20, 0x3a6fd8), ("M3", 30, 0x35a852), ("M4", 40, 0xf08a24),
          ("M5", 50, 0xd03434), ("M6", 60, 0x8a5cc8), ("M7", 70, 0x20a0a0)]


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    if database.getChip() is None or database.getChip().getBlock() is None:
        sys.exit(f"route picture {args.level}: {path} holds no design")
    return database.getChip().getBlock()


def microns(block, box):
    scale = block.getDbUnitsPerMicron()
    return kdb.DBox(box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


block = open_block(final)
die = microns(block, block.getDieArea())

# Macros of this level, and of each partition in its place at the top
macro_boxes = []
partition_boxes = []
partitions = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = microns(block, inst.getBBox())
    # A hardened partition has a build folder of its own, a kit macro none.
    inner_path = os.path.join(args.flow_build, master.getName(), "17_final.odb")
    if not os.path.isdir(os.path.dirname(inner_path)):
        macro_boxes.append(box)
        continue
    if not os.path.isfile(inner_path):
        sys.exit(f"route picture {args.level}: {inner_path} is missing")
    partition_boxes.append(box)
    if master.getName() not in partitions:
        partitions[master.getName()] = open_block(inner_path)
    inner = partitions[master.getName()]
    inner_width = microns(inner, inner.getDieArea()).width()
    if inst.getOrient() not in ("R0", "MY"):
        sys.exit(f"route picture {args.level}: {inst.getName()} has orientation {inst.getOrient()}")
    for cell in inner.getInsts():
        if not cell.getMaster().isBlock():
            continue
        cell_box = microns(inner, cell.getBBox())
        if inst.getOrient() == "MY":
            cell_box = kdb.DBox(inner_width - cell_box.right, cell_box.bottom, inner_width - cell_box.left, cell_box.top)
        macro_boxes.append(cell_box.moved(kdb.DVector(box.left, box.bottom)))

keep_outs = [microns(block, blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
if args.level == "acs" and not keep_outs:
    sys.exit(f"route picture {args.level}: {final} has no hard blockage for the keep-out")

# Layout and overlays
layout = kdb.Layout()
layout.read(gds)
top = layout.cell(args.level)
if top is None:
    sys.exit(f"route picture {args.level}: {gds} has no cell {args.level}")
# The kit's memories have no layout, and KLayout would print their names
# across the picture.
for cell in [cell for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty()]:
    layout.delete_cell(cell.cell_index())
overlay = {name: layout.layer(number, 0) for name, number in (("macro", 1001), ("partition", 1002), ("keepout", 1003), ("die", 1004))}
for box in macro_boxes:
    top.shapes(overlay["macro"]).insert(box)
for box in partition_boxes:
    top.shapes(overlay["partition"]).insert(box)
for box in keep_outs:
    top.shapes(overlay["keepout"]).insert(box)
top.shapes(overlay["die"]).insert(die)

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "2")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(source, fill, frame, pattern, width=1):
    node = klay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


# KLayout draws the last layer of its list on top.
for name, number, colour in METALS:
    show(f"{number}/0", colour, colour, 0)
    print(f"route picture: {name} {colour:06x}")
show("1004/0", 0x000000, 0x000000, 1, 1)
show("1002/0", 0x000000, 0x000000, 1, 2)
show("1001/0", 0x1f3a68, 0x1f3a68, 1, 2)
show("1003/0", 0xffffff, 0x000000, 5, 2)

scale = args.width / die.width()
height = max(1, round(die.height() * scale))
view.max_hier()
view.zoom_box(die.enlarged(1 / scale, 1 / scale))
os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
view.save_image(args.output, args.width, height)
print(f"route picture {args.level}: {args.output} ({args.width} x {height}), "
      f"{len(macro_boxes)} macros, {len(partition_boxes)} partitions, {len(keep_outs)} keep-outs")
