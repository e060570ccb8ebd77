"""Small picture of a placed level from its DEF, for the run records."""
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lefs = sys.argv[4:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.cell_outline_layer = "OUTLINE"
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
outline = layout.find_layer("OUTLINE")

# Macros, cells and pins on layers of their own
drawing = db.Layout()
drawing.dbu = layout.dbu
canvas = drawing.create_cell(top.name)
layers = {kind: drawing.layer(number, 0) for number, kind in enumerate(["die", "cells", "macros", "pins"])}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    box = instance.bbox_per_layer(outline) if outline is not None else instance.bbox()
    if box.empty():
        box = instance.bbox()
    large = box.width() > 5000 and box.height() > 5000
    canvas.shapes(layers["macros" if large else "cells"]).insert(box)
for index in layout.layer_indexes():
    if ".PIN" in layout.get_info(index).name:
        for shape in top.shapes(index).each():
            # Supply straps are pins too, but wider than any signal pin.
            if not shape.is_text() and min(shape.bbox().width(), shape.bbox().height()) < 100:
                canvas.shapes(layers["pins"]).insert(shape.bbox().enlarged(300, 300))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(drawing, False)
view.clear_layers()
for kind, fill, frame, pattern in [("die", 0xffffff, 0x000000, 1), ("cells", 0xb0b8c8, 0xb0b8c8, 0),
                                   ("macros", 0x3060c0, 0x102060, 0), ("pins", 0xd02020, 0xd02020, 0)]:
    node = lay.LayerPropertiesNode()
    node.source = f"{list(layers).index(kind)}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = top.bbox()
view.save_image(picture, width, max(1, int(width * box.height() / box.width())))
