"""Small picture of a placed level from the boxes that picture.tcl writes."""
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

PALETTE = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xb07aa1, 0x76b7b2, 0xedc948, 0xff9da7, 0x9c755f, 0xe15759, 0x86bcb6]
MACRO = 0x1f3a68
PARTITION = {"acs_bank": 0x6f9fd8, "acs_order": 0x8cc084}

records = []
with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        records.append(fields)

die = [float(value) for value in records[0][1:5]]
scale = width / (die[2] - die[0])
height = max(1, round((die[3] - die[1]) * scale))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = layout.layer(len(layers), 0, name)
    return layers[name]


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


# Hardened partitions draw as outlines, so that their own cells show.
partitions = set()
pin_size = 1.5 / scale
for fields in records[1:]:
    kind = fields[0]
    if kind == "cell":
        top.shapes(layer("cell " + fields[1])).insert(box(fields[2:6]))
    elif kind == "macro":
        master = fields[1]
        if master in PARTITION:
            partitions.add(master)
            top.shapes(layer("partition")).insert(box(fields[2:6]))
        else:
            top.shapes(layer("macro")).insert(box(fields[2:6]))
    elif kind == "keepout":
        top.shapes(layer("keepout")).insert(box(fields[1:5]))
    elif kind == "pin":
        centre = box(fields[1:5]).center()
        top.shapes(layer("pin")).insert(db.DBox(centre.x - pin_size, centre.y - pin_size,
                                                centre.x + pin_size, centre.y + pin_size))
top.shapes(layer("die")).insert(db.DBox(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()


def show(name, fill, frame, pattern, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


# Cells by module in a fixed order, so that a module keeps its colour
modules = sorted(name for name in layers if name.startswith("cell ") and name[5:] not in PARTITION
                 and name not in ("cell other", "cell spare"))
for index, name in enumerate(modules):
    show(name, PALETTE[index % len(PALETTE)], PALETTE[index % len(PALETTE)], 0)
    print(f"picture: {name[5:]} {PALETTE[index % len(PALETTE)]:06x}")
for master in sorted(partitions):
    if f"cell {master}" in layers:
        show(f"cell {master}", PARTITION[master], PARTITION[master], 0)
for name, colour in (("cell other", 0x9a9a9a), ("cell spare", 0x000000)):
    if name in layers:
        show(name, colour, colour, 0)
if "macro" in layers:
    show("macro", MACRO, MACRO, 0)
if "partition" in layers:
    show("partition", 0xffffff, 0x202020, 1, 2)
if "keepout" in layers:
    show("keepout", 0xd04040, 0xd04040, 5, 2)
show("pin", 0xd00000, 0xd00000, 0)
show("die", 0xffffff, 0x000000, 1)

view.max_hier()
view.zoom_box(db.DBox(*die).enlarged(1 / scale, 1 / scale))
view.save_image(picture, width, height)
