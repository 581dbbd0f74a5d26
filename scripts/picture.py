# ---------------------------------------------------------------
# picture.py  Layout picture of one level, placed or routed
# ---------------------------------------------------------------

import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"] + "/lef/"
lef_files = [platform + "asap7_tech_1x_201209.lef"]
lef_files += [platform + f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L")]
lef_files += [platform + f"{macro}.lef" for macro in
              ("fakeram_256x128", "fakeram_256x64", "fakeram7_64x256", "fakeregfile_64x64")]
# The reader takes relative LEF paths from the DEF's folder.
if os.environ.get("BANK_LEF"):
    lef_files.append(os.path.abspath(os.environ["BANK_LEF"]))

# ===============================================================
# Placement as read from the DEF
# ===============================================================

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
lefdef.macro_resolution_mode = 1
for kind in ("routing", "special_routing", "obstructions", "via_geometry", "lef_pins", "labels"):
    setattr(lefdef, f"produce_{kind}", False)

# A routed picture adds the signal wires of the layers in ROUTE_LAYERS.
route_layers = os.environ.get("ROUTE_LAYERS", "").split()
if route_layers:
    lefdef.produce_routing = True

placed = db.Layout()
placed.read(os.environ["DEF"], options)
top = placed.top_cell()
outline = placed.find_layer(db.LayerInfo("OUTLINE"))

# ===============================================================
# Picture layout: die, cells, macros and pins
# ===============================================================

# Cells smaller than a few pixels vanish at this scale, so each instance
# is redrawn as its filled outline on a layer of its kind.
picture = db.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("placed")
kinds = ["die", "cells", "macros"] + route_layers + ["pins"]
layers = {name: picture.layer(db.LayerInfo(number, 0, name)) for number, name in
          enumerate(kinds, start=1)}

die = top.dbbox()
canvas.shapes(layers["die"]).insert(die)

# Vias of the supply grid are instances too, but have no cell outline.
macro_area = 20.0
# Fill, decap and tap cells would cover the free area, so they are left out.
for instance in top.each_inst():
    if instance.cell.bbox_per_layer(outline).empty():
        continue
    if instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    box = instance.dbbox_per_layer(outline) if hasattr(instance, "dbbox_per_layer") else instance.dbbox()
    kind = "macros" if box.width() * box.height() > macro_area else "cells"
    canvas.shapes(layers[kind]).insert(box)

# Signal wires, drawn over the cells
for layer_index in placed.layer_indexes():
    name = placed.get_info(layer_index).name
    if name not in route_layers:
        continue
    for shape in top.shapes(layer_index).each():
        canvas.shapes(layers[name]).insert(shape.dbbox())

# Signal pins only, on the level's pin layers
pin_layers = [layer + ".PIN" for layer in os.environ["PIN_LAYERS"].split()]
pin_marker = 0.01 * max(die.width(), die.height())
for layer_index in placed.layer_indexes():
    if placed.get_info(layer_index).name not in pin_layers:
        continue
    for shape in top.shapes(layer_index).each():
        box = shape.dbbox()
        canvas.shapes(layers["pins"]).insert(box.enlarged(pin_marker / 2, pin_marker / 2))

# ===============================================================
# Rendering
# ===============================================================

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)

wire_colors = [0xffb300, 0x8e24aa, 0x00897b, 0x5d4037]
colors = {"die": 0x404040, "cells": 0x4a7fb5, "macros": 0x9ccc65}
for number, name in enumerate(route_layers):
    colors[name] = wire_colors[number % len(wire_colors)]
colors["pins"] = 0xd32f2f
for name, color in colors.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds.index(name) + 1}/0@{index + 1}"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1 if name == "die" else 0
    # Wires are drawn unfilled, so the cells and macros show under them.
    if name in route_layers:
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
width = 1200
height = max(200, int(width * top.dbbox().height() / top.dbbox().width()) + 40)
view.save_image(os.environ["PICTURE"], width, height)
print(f"picture: {os.environ['PICTURE']} {width} x {height}", file=sys.stderr)
