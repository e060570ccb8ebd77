"""Congestion map of a level's global route, and the wires across the top's strips."""
import argparse
import math
import os
import re
import sys

import numpy as np
import odb
import klayout.db as kdb
import klayout.lay as klay

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--flow-build", required=True)
parser.add_argument("--out", required=True, help="folder for the map and its tables")
parser.add_argument("--width", type=int, default=300, help="pixels of one panel")
parser.add_argument("--adjustment", type=float, default=0.15, help="share of each layer that the router holds back")
parser.add_argument("--open-above-macros", nargs="*", default=[],
                    help="layers that the router holds nothing back of above the highest macro")
parser.add_argument("--cuts", action="store_true", help="count wires across the north and south strips")
parser.add_argument("--cut-step", type=float, default=10.0)
parser.add_argument("--keep-out", type=float, default=45.0, help="um west of the keep-out to list")
parser.add_argument("--final", help="routed database whose wires are counted across the strips too")
parser.add_argument("--router-log", help="log of the global route stage; 'none' leaves the comparison out")
args = parser.parse_args()

level_dir = os.path.join(args.flow_build, args.level)
global_route = os.path.join(level_dir, "15_global_route.odb")
router_log = args.router_log or os.path.join(level_dir, "logs", "15_global_route.log")
os.makedirs(args.out, exist_ok=True)
for path in (global_route, router_log):
    if path != "none" and not os.path.isfile(path):
        sys.exit(f"congestion {args.level}: {path} is missing")


def open_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"congestion {args.level}: {path} holds no design")
    return database, chip.getBlock()


database, block = open_block(global_route)
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())

# Layers the router was given
min_level = block.getMinRoutingLayer()
max_level = block.getMaxRoutingLayer()
layers = [layer for layer in tech.getLayers()
          if layer.getType() == "ROUTING" and min_level <= layer.getRoutingLevel() <= max_level]
if not layers:
    sys.exit(f"congestion {args.level}: no routing layers between levels {min_level} and {max_level}")
horizontal = {layer.getName(): layer.getDirection() == "HORIZONTAL" for layer in layers}
layer_names = [layer.getName() for layer in layers]

# Gcell grid
grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"congestion {args.level}: {global_route} has no gcell grid")
grid_x = np.array(list(grid.getGridX()) + [die.xMax()], dtype=np.int64)
grid_y = np.array(list(grid.getGridY()) + [die.yMax()], dtype=np.int64)
columns = len(grid_x) - 1
rows = len(grid_y) - 1
centre_x = (grid_x[:-1] + grid_x[1:]) / 2
centre_y = (grid_y[:-1] + grid_y[1:]) / 2

# Tracks of each layer, as coordinates across its direction
tracks = {}
for track_grid in block.getTrackGrids():
    name = track_grid.getTechLayer().getName()
    if name in horizontal:
        values = track_grid.getGridY() if horizontal[name] else track_grid.getGridX()
        tracks[name] = np.unique(np.array(list(values), dtype=np.int64))
for name in layer_names:
    if name not in tracks or len(tracks[name]) == 0:
        sys.exit(f"congestion {args.level}: layer {name} has no track grid")


# Obstacles on the routing layers: supply wires and their vias, the
# obstructions of macros and partitions, and routing blockages. Pins are left
# out, because a guide that ends on a pin would otherwise meet a track with no
# room. Standard cells are left out too, since their pins are on M1.
obstacles = {name: [] for name in layer_names}


def placed(inst):
    """Map a box of the instance's master to the block."""
    box = inst.getBBox()
    master = inst.getMaster()
    width, height = master.getWidth(), master.getHeight()
    orient = inst.getOrient()
    mirror_x = orient in ("MY", "R180")
    mirror_y = orient in ("MX", "R180")
    if orient not in ("R0", "MY", "MX", "R180"):
        sys.exit(f"congestion {args.level}: {inst.getName()} has orientation {orient}")

    def apply(x0, y0, x1, y1):
        if mirror_x:
            x0, x1 = width - x1, width - x0
        if mirror_y:
            y0, y1 = height - y1, height - y0
        return (box.xMin() + x0, box.yMin() + y0, box.xMin() + x1, box.yMin() + y1)
    return apply


macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    macros.append((master.getName(), inst.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    apply = placed(inst)
    for shape in master.getObstructions():
        layer = shape.getTechLayer()
        if layer is not None and layer.getName() in obstacles:
            obstacles[layer.getName()].append(apply(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

for net in block.getNets():
    if not net.isSpecial():
        continue
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for shape in via.getBoxes():
                    layer = shape.getTechLayer()
                    if layer is not None and layer.getName() in obstacles:
                        obstacles[layer.getName()].append(
                            (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax()))
            else:
                layer = sbox.getTechLayer()
                if layer is not None and layer.getName() in obstacles:
                    obstacles[layer.getName()].append((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()))

keep_outs = []
for obstruction in block.getObstructions():
    shape = obstruction.getBBox()
    layer = shape.getTechLayer()
    if layer is not None and layer.getName() in obstacles:
        obstacles[layer.getName()].append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
for blockage in block.getBlockages():
    if not blockage.isSoft():
        shape = blockage.getBBox()
        keep_outs.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

for name in layer_names:
    obstacles[name] = np.array(obstacles[name], dtype=np.int64).reshape(-1, 4)


def along_across(name, rects):
    """Columns of rectangles as (along lo, along hi, across lo, across hi) for the layer's direction."""
    if horizontal[name]:
        return rects[:, 0], rects[:, 2], rects[:, 1], rects[:, 3]
    return rects[:, 1], rects[:, 3], rects[:, 0], rects[:, 2]


def blocked_tracks(name, along_lo, along_hi):
    """Tracks of a layer that an obstacle covers somewhere in [along_lo, along_hi], one row per span."""
    layer = tech.findLayer(name)
    bloat = layer.getSpacing() + layer.getWidth() // 2
    lo, hi, across_lo, across_hi = along_across(name, obstacles[name])
    coordinates = tracks[name]
    first = np.searchsorted(coordinates, across_lo - bloat, side="right")
    last = np.searchsorted(coordinates, across_hi + bloat, side="left")
    blocked = np.zeros((len(along_lo), len(coordinates)), dtype=bool)
    for span in range(len(along_lo)):
        hits = np.nonzero((hi > along_lo[span]) & (lo < along_hi[span]) & (last > first))[0]
        for index in hits:
            blocked[span, first[index]:last[index]] = True
    return blocked


# Capacity of each gcell edge. An edge joins two neighbouring gcells along the
# layer's direction, and a track counts when no obstacle touches it between
# the two centres.
capacity = {}
for name in layer_names:
    if horizontal[name]:
        edge_lo, edge_hi, bounds = centre_x[:-1], centre_x[1:], grid_y
    else:
        edge_lo, edge_hi, bounds = centre_y[:-1], centre_y[1:], grid_x
    free = ~blocked_tracks(name, edge_lo, edge_hi)
    band = np.searchsorted(tracks[name], bounds, side="left")
    per_band = np.add.reduceat(free.astype(np.int64), band[:-1], axis=1)
    # reduceat gives a band without tracks its neighbour's count
    per_band[:, band[:-1] == band[1:]] = 0
    per_band[:, band[:-1] >= len(tracks[name])] = 0
    capacity[name] = per_band if horizontal[name] else per_band.T
    # horizontal: [edge column, row]; vertical: [column, edge row]

# Guides of every net, one array a layer
guide_rows = {name: [] for name in layer_names}
net_names = []
for net in block.getNets():
    if net.isSpecial():
        continue
    guides = net.getGuides()
    if not guides:
        continue
    net_index = len(net_names)
    net_names.append(net.getName())
    rule = net.getNonDefaultRule()
    for guide in guides:
        layer = guide.getLayer()
        name = layer.getName()
        if name not in guide_rows:
            continue
        weight = 1
        if rule is not None:
            layer_rule = rule.getLayerRule(layer)
            if layer_rule is not None:
                weight = max(1, round((layer_rule.getWidth() + layer_rule.getSpacing()) / layer.getPitch()))
        box = guide.getBox()
        guide_rows[name].append((net_index, box.xMin(), box.yMin(), box.xMax(), box.yMax(), weight))
for name in layer_names:
    guide_rows[name] = np.array(guide_rows[name], dtype=np.int64).reshape(-1, 6)


def gcell_span(values, bounds, upper):
    """First and last gcell index that a guide edge reaches."""
    if upper:
        return np.searchsorted(bounds, values, side="left") - 1
    return np.searchsorted(bounds, values, side="right") - 1


# Demand of each edge: a guide uses every edge between the first and the last
# gcell that it covers along the layer's direction.
demand = {}
for name in layer_names:
    guides = guide_rows[name]
    column_lo = np.clip(gcell_span(guides[:, 1], grid_x, False), 0, columns - 1)
    column_hi = np.clip(gcell_span(guides[:, 3], grid_x, True), 0, columns - 1)
    row_lo = np.clip(gcell_span(guides[:, 2], grid_y, False), 0, rows - 1)
    row_hi = np.clip(gcell_span(guides[:, 4], grid_y, True), 0, rows - 1)
    weight = guides[:, 5]
    if horizontal[name]:
        along_lo, along_hi, across_lo, across_hi, length, width = column_lo, column_hi, row_lo, row_hi, columns, rows
    else:
        along_lo, along_hi, across_lo, across_hi, length, width = row_lo, row_hi, column_lo, column_hi, rows, columns
    difference = np.zeros((width, length + 1), dtype=np.int64)
    span = across_hi - across_lo
    single = span == 0
    np.add.at(difference, (across_lo[single], along_lo[single]), weight[single])
    np.add.at(difference, (across_lo[single], along_hi[single]), -weight[single])
    for index in np.nonzero(~single)[0]:
        for line in range(across_lo[index], across_hi[index] + 1):
            difference[line, along_lo[index]] += weight[index]
            difference[line, along_hi[index]] -= weight[index]
    usage = np.cumsum(difference, axis=1)[:, :length - 1]
    demand[name] = usage.T if horizontal[name] else usage
    # same shape as capacity: horizontal [edge column, row], vertical [column, edge row]

# Layer usage summary
derated = {name: np.floor(capacity[name] * (1 - args.adjustment)).astype(np.int64) for name in layer_names}
if args.open_above_macros:
    macro_top = max((inst.getBBox().yMax() for inst in block.getInsts() if inst.getMaster().isBlock()), default=None)
    if macro_top is None:
        sys.exit(f"congestion {args.level}: --open-above-macros, but the level has no macro")
    for name in args.open_above_macros:
        if name not in derated or horizontal[name]:
            sys.exit(f"congestion {args.level}: {name} is no vertical routing layer of the level")
        # vertical: [column, edge row], an edge row between the centres of two gcell rows
        open_rows = centre_y[:-1] >= macro_top
        derated[name][:, open_rows] = capacity[name][:, open_rows]
summary = []
for name in layer_names:
    over = demand[name] > derated[name]
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(derated[name] > 0, demand[name] / np.maximum(derated[name], 1), np.where(demand[name] > 0, np.inf, 0))
    summary.append({
        "layer": name,
        "direction": "H" if horizontal[name] else "V",
        "tracks": int(capacity[name].sum()),
        "resource": int(derated[name].sum()),
        "demand": int(demand[name].sum()),
        "usage": 100.0 * demand[name].sum() / max(1, derated[name].sum()),
        "over_edges": int(over.sum()),
        "overflow": int(np.maximum(demand[name] - derated[name], 0).sum()),
        "edges_90": int((ratio >= 0.9).sum()),
        "guides": len(guide_rows[name]),
    })

# The router's own report: the last one in the log, after the incremental reroute
reports = []
text = ""
if router_log != "none":
    with open(router_log) as handle:
        text = handle.read()
for block_text in re.findall(r"Final congestion report:\n(.*?)\nTotal", text, re.S):
    report = {}
    for line in block_text.splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] in horizontal and fields[3].endswith("%"):
            report[fields[0]] = (int(fields[1]), int(fields[2]), float(fields[3].rstrip("%")))
    reports.append(report)
if router_log != "none" and not reports:
    sys.exit(f"congestion {args.level}: {router_log} has no final congestion report")
router = reports[-1] if reports else {}
original = {}
for block_text in re.findall(r"Routing resources analysis:\n(.*?)\n-+\n\n", text, re.S)[-1:]:
    for line in block_text.splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in horizontal:
            original[fields[0]] = int(fields[2])

lines = [f"{args.level}: {len(net_names)} nets with guides, gcells {columns} x {rows} of "
         f"{(grid_x[1] - grid_x[0]) / dbu:.3f} x {(grid_y[1] - grid_y[0]) / dbu:.3f} um, "
         f"{args.adjustment:.0%} held back, router reports in the log: {len(reports)}",
         f"{'layer':6} {'dir':3} {'tracks':>9} {'resource':>9} {'demand':>9} {'usage':>7} "
         f"{'>=90%':>7} {'over':>6} {'overflow':>8} | {'router tracks':>13} {'resource':>9} {'demand':>8} {'usage':>7} {'diff':>7}"]
for row in summary:
    mine = f"{row['layer']:6} {row['direction']:3} {row['tracks']:9d} {row['resource']:9d} {row['demand']:9d} " \
           f"{row['usage']:6.2f}% {row['edges_90']:7d} {row['over_edges']:6d} {row['overflow']:8d}"
    if row["layer"] in router:
        resource, router_demand, router_usage = router[row["layer"]]
        mine += f" | {original.get(row['layer'], 0):13d} {resource:9d} {router_demand:8d} {router_usage:6.2f}% " \
                f"{row['usage'] - router_usage:+6.2f}"
    else:
        mine += " | not in the router's report" if reports else " | no router log given"
    lines.append(mine)
total_resource = sum(row["resource"] for row in summary)
total_demand = sum(row["demand"] for row in summary)
router_resource = sum(value[0] for value in router.values())
router_demand = sum(value[1] for value in router.values())
total_line = (f"{'total':10} {sum(row['tracks'] for row in summary):9d} {total_resource:9d} {total_demand:9d} "
              f"{100.0 * total_demand / max(1, total_resource):6.2f}% {'':7} {'':6} "
              f"{sum(row['overflow'] for row in summary):8d}")
if reports:
    total_line += (f" | {sum(original.values()):13d} {router_resource:9d} {router_demand:8d} "
                   f"{100.0 * router_demand / max(1, router_resource):6.2f}%")
lines.append(total_line)
with open(os.path.join(args.out, "congestion.txt"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))


# Heat map: one panel for the horizontal layers and one for the vertical,
# each gcell coloured by the busier of its two edges, demand over the
# derated tracks of every layer of that direction.
def panel_ratio(names, is_horizontal):
    if not names:
        return None
    total_demand = sum(demand[name] for name in names)
    total_capacity = sum(derated[name] for name in names)
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.where(total_capacity > 0, total_demand / np.maximum(total_capacity, 1),
                         np.where(total_demand > 0, np.inf, np.nan))
    cells = np.full((columns, rows), np.nan)
    if is_horizontal:
        cells[:-1, :] = ratio
        cells[1:, :] = np.fmax(cells[1:, :], ratio)
    else:
        cells[:, :-1] = ratio
        cells[:, 1:] = np.fmax(cells[:, 1:], ratio)
    return cells


STOPS = [(0.0, (255, 255, 255)), (0.5, (255, 226, 140)), (0.8, (245, 145, 45)), (1.0, (205, 25, 25))]
OVERFLOW = (95, 0, 120)
NO_TRACKS = (200, 200, 200)


def colours(cells):
    red = np.empty(cells.shape)
    green = np.empty(cells.shape)
    blue = np.empty(cells.shape)
    values = np.nan_to_num(cells, nan=0.0, posinf=2.0)
    for channel, target in enumerate((red, green, blue)):
        target[:] = np.interp(np.minimum(values, 1.0), [stop[0] for stop in STOPS],
                              [stop[1][channel] for stop in STOPS])
        target[values > 1.0] = OVERFLOW[channel]
        target[np.isnan(cells)] = NO_TRACKS[channel]
    return red, green, blue


panels = [("horizontal " + " ".join(name for name in layer_names if horizontal[name]),
           panel_ratio([name for name in layer_names if horizontal[name]], True)),
          ("vertical " + " ".join(name for name in layer_names if not horizontal[name]),
           panel_ratio([name for name in layer_names if not horizontal[name]], False))]

die_width = (die.xMax() - die.xMin()) / dbu
die_height = (die.yMax() - die.yMin()) / dbu
gap = 0.08 * die_width
label_height = 0.10 * die_width

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
keep_out_layer = layout.layer(2, 0)
text_layer = layout.layer(3, 0)
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("default-text-size", f"{0.035 * die_width:.3f}")
view.set_config("text-font", "0")

for index, (title, cells) in enumerate(panels):
    offset = index * (die_width + gap)
    red, green, blue = colours(cells)
    # Image rows count from the bottom. KLayout scales a pixel's height about
    # the image's centre, so the origin is moved to make up for it.
    pixel_x = (grid_x[1] - grid_x[0]) / dbu
    pixel_y = (grid_y[1] - grid_y[0]) / dbu
    origin = kdb.DVector(offset + die.xMin() / dbu, die.yMin() / dbu + rows * (pixel_y - pixel_x) / 2)
    image = klay.Image(columns, rows, kdb.DCplxTrans(pixel_x, 0, False, origin),
                       list(red.T.ravel()), list(green.T.ravel()), list(blue.T.ravel()))
    image.pixel_height = pixel_y
    image.min_value = 0.0
    image.max_value = 255.0
    view.insert_image(image)
    shift = kdb.DVector(offset, 0)
    top.shapes(outline).insert(kdb.DBox(*[value / dbu for value in die_box]).moved(shift))
    for master, name, box in macros:
        top.shapes(outline).insert(kdb.DBox(*[value / dbu for value in box]).moved(shift))
    for box in keep_outs:
        top.shapes(keep_out_layer).insert(kdb.DBox(*[value / dbu for value in box]).moved(shift))
    top.shapes(text_layer).insert(kdb.DText(title, kdb.DTrans(offset + die.xMin() / dbu, die.yMax() / dbu + 0.03 * die_width)))

# Legend under the panels
legend = [("0", 0.0), ("50%", 0.5), ("80%", 0.8), ("100%", 1.0), ("over", 2.0), ("no tracks", math.nan)]
step = (2 * die_width + gap) / len(legend)
legend_layer = {}
for index, (label, value) in enumerate(legend):
    red, green, blue = colours(np.array([[value]]))
    colour = (int(red[0, 0]) << 16) | (int(green[0, 0]) << 8) | int(blue[0, 0])
    legend_layer[colour] = legend_layer.get(colour, layout.layer(10 + index, 0))
    x0 = die.xMin() / dbu + index * step
    y0 = die.yMin() / dbu - label_height
    top.shapes(legend_layer[colour]).insert(kdb.DBox(x0, y0, x0 + 0.25 * step, y0 + 0.5 * label_height))
    top.shapes(text_layer).insert(kdb.DText(label, kdb.DTrans(x0 + 0.3 * step, y0)))

view.show_layout(layout, False)
view.clear_layers()


def show(layer_index, fill, frame, pattern, width=1):
    node = klay.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    node.source = f"{info.layer}/{info.datatype}"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


for colour, layer_index in legend_layer.items():
    show(layer_index, colour, 0x000000, 0)
show(outline, 0xffffff, 0x202020, 1, 1)
show(keep_out_layer, 0x2060d0, 0x2060d0, 5, 2)
show(text_layer, 0x000000, 0x000000, 1)

total_width = 2 * die_width + gap
margin = 0.02 * die_width
frame = kdb.DBox(die.xMin() / dbu - margin, die.yMin() / dbu - label_height - margin,
                 die.xMin() / dbu + total_width + margin, die.yMax() / dbu + 0.1 * die_width)
pixels_wide = 2 * args.width + round(args.width * gap / die_width)
pixels_high = round(pixels_wide * frame.height() / frame.width())
view.max_hier()
view.zoom_box(frame)
picture = os.path.join(args.out, "congestion.png")
view.save_image(picture, pixels_wide, pixels_high)
print(f"congestion {args.level}: {picture} ({pixels_wide} x {pixels_high})")

if not args.cuts:
    sys.exit(0)


# Wires across the strips. The row is the span of the hardened partitions
# (the macros at a partition level), the north strip lies between its top
# and the die's north edge, the south strip between the die's south edge and
# its bottom. Cuts stand every --cut-step um from the die's west edge.
if not macros:
    sys.exit(f"congestion {args.level}: no macro row to take the strips from")
row_bottom = min(box[1] for _, _, box in macros)
row_top = max(box[3] for _, _, box in macros)
strips = [("north", row_top, die.yMax()), ("south", die.yMin(), row_bottom)]
step = round(args.cut_step * dbu)
cuts = np.arange(die.xMin() + step, die.xMax(), step)
across_names = [name for name in layer_names if horizontal[name]]

keep_out_west = None
if keep_outs:
    keep_out_west = min(box[0] for box in keep_outs if box[3] >= die.yMax() and box[2] >= die.xMax())


def routed_segments(path):
    """Wire segments of every signal net, one array a layer, as guides are kept."""
    _, final_block = open_block(path)
    rows = {name: [] for name in layer_names}
    for index, net in enumerate(final_block.getNets()):
        if net.isSpecial() or net.getWire() is None:
            continue
        walker = odb.dbWirePathItr()
        walker.begin(net.getWire())
        path_step = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while walker.getNextPath(path_step):
            while walker.getNextShape(shape):
                segment = shape.shape
                if segment.isVia():
                    continue
                name = segment.getTechLayer().getName()
                if name in rows:
                    rows[name].append((index, segment.xMin(), segment.yMin(), segment.xMax(), segment.yMax(), 1))
    return {name: np.array(rows[name], dtype=np.int64).reshape(-1, 6) for name in layer_names}


def free_tracks(name, x, low, high):
    coordinates = tracks[name]
    inside = (coordinates >= low) & (coordinates < high)
    blocked = blocked_tracks(name, np.array([x]), np.array([x]))[0]
    return int((inside & ~blocked).sum())


def crossings(rows, x, low, high):
    """Distinct wires of one layer crossing the cut at x within the strip."""
    centre = (rows[:, 2] + rows[:, 4]) // 2
    hit = (rows[:, 1] < x) & (rows[:, 3] > x) & (centre >= low) & (centre < high)
    # Overlapping pieces of one net on one track count once.
    return len({(net, y) for net, y in zip(rows[hit, 0], centre[hit])})


def cut_table(source, rows_by_layer):
    table = []
    for strip, low, high in strips:
        for x in cuts:
            entry = {"strip": strip, "x": x / dbu, "layers": {}}
            for name in across_names:
                entry["layers"][name] = (crossings(rows_by_layer[name], x, low, high), free_tracks(name, x, low, high))
            entry["wires"] = sum(value[0] for value in entry["layers"].values())
            entry["tracks"] = sum(value[1] for value in entry["layers"].values())
            table.append(entry)
    path = os.path.join(args.out, f"cuts_{source}.txt")
    with open(path, "w") as handle:
        handle.write(f"# {source}: wires across vertical cuts, then free tracks, per layer; "
                     f"strips north {row_top / dbu:.2f} to {die.yMax() / dbu:.2f} um, "
                     f"south {die.yMin() / dbu:.2f} to {row_bottom / dbu:.2f} um\n")
        handle.write("strip  x_um  " + "  ".join(f"{name}_wires {name}_tracks" for name in across_names)
                     + "  wires tracks ratio\n")
        for entry in table:
            handle.write(f"{entry['strip']} {entry['x']:.1f}  "
                         + "  ".join(f"{entry['layers'][name][0]} {entry['layers'][name][1]}" for name in across_names)
                         + f"  {entry['wires']} {entry['tracks']} {entry['wires'] / max(1, entry['tracks']):.3f}\n")
    print(f"congestion {args.level}: {path}")
    return table


def show_cuts(source, table):
    def line(entry):
        layers = "  ".join(f"{name} {entry['layers'][name][0]}/{entry['layers'][name][1]}" for name in across_names)
        return (f"  {entry['strip']:5} x {entry['x']:6.1f}  {entry['wires']:5d} wires / {entry['tracks']:5d} tracks "
                f"({entry['wires'] / max(1, entry['tracks']):.0%})  {layers}")
    for strip, _, _ in strips:
        busiest = sorted((entry for entry in table if entry["strip"] == strip), key=lambda entry: -entry["wires"])[:5]
        print(f"{source} {strip} strip, busiest cuts:")
        for entry in busiest:
            print(line(entry))
    if keep_out_west is not None:
        print(f"{source} north strip, cuts within {args.keep_out:.0f} um west of the keep-out at x {keep_out_west / dbu:.2f}:")
        for entry in table:
            if entry["strip"] == "north" and keep_out_west / dbu - args.keep_out <= entry["x"] <= keep_out_west / dbu:
                print(line(entry))


show_cuts("global route", cut_table("global", guide_rows))
if args.final:
    if os.path.getmtime(args.final) < os.path.getmtime(global_route):
        sys.exit(f"congestion {args.level}: {args.final} is older than {global_route}")
    show_cuts("routed", cut_table("routed", routed_segments(args.final)))
