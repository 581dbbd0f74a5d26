#!/usr/bin/env python3
# ---------------------------------------------------------------
# merge_gds.py  GDS of a routed DEF with its cells' layouts
# ---------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--layers", required=True, help="KLayout technology file whose LEF/DEF layer map is used")
parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF, technology first")
parser.add_argument("--gds", action="append", default=[], help="GDS with the layouts of cells and macros")
parser.add_argument("--macro", action="append", default=[],
                    help="GDS of a hardened block, whose top cell the DEF places as a macro")
parser.add_argument("--empty", action="append", default=[], help="pattern of cells that have no layout")
parser.add_argument("--out", required=True, help="GDS to write")
arguments = parser.parse_args()

DBU = 0.00025
DRAWN, PIN = 0, 251

# ===============================================================
# Routed layout
# ===============================================================

# The LEF/DEF layer map of the kit's technology file, one 'NAME : L/D'
# entry a quoted string
technology = ElementTree.parse(arguments.layers).getroot()
map_text = technology.find("reader-options/lefdef/layer-map").text
layer_map = db.LayerMap.from_string("\n".join(re.findall(r"'([^']*)'", map_text)))

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = arguments.lef
lefdef.read_lef_with_def = False
lefdef.layer_map = layer_map
lefdef.create_other_layers = False
lefdef.dbu = DBU
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(arguments.def_file, options)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"merge_gds: the DEF gives {len(tops)} top cells")
top = tops[0]

# ===============================================================
# Cell layouts
# ===============================================================

# A cell that an earlier file already holds is kept as it was, so that a
# partition's GDS reuses the kit's cells instead of drawing them twice.
library = db.Layout()
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in arguments.gds:
    library.read(path, library_options)
if arguments.gds and abs(library.dbu - DBU) > 1e-9:
    sys.exit(f"merge_gds: the cells' GDS has a unit of {library.dbu} um, the DEF is read at {DBU} um")

# A hardened block's GDS is read after the kit's cells, so that its
# standard cells are the kit's own. Its top cell must be a macro that the
# DEF places, or the block would be left out without a word.
macros = []
for path in arguments.macro:
    block = db.Layout()
    block.read(path)
    if abs(block.dbu - DBU) > 1e-9:
        sys.exit(f"merge_gds: {path} has a unit of {block.dbu} um, the DEF is read at {DBU} um")
    block_tops = block.top_cells()
    if len(block_tops) != 1:
        sys.exit(f"merge_gds: {path} has {len(block_tops)} top cells")
    name = block_tops[0].name
    placed = layout.cell(name)
    if placed is None or not placed.is_ghost_cell():
        sys.exit(f"merge_gds: the DEF places no macro {name} for {path}")
    library.read(path, library_options)
    macros.append(name)


def target_layer(source_index):
    info = library.get_info(source_index)
    return layout.layer(db.LayerInfo(info.layer, info.datatype))


def same_shapes(placed, child):
    """Whether a cell of the layout holds exactly the shapes of a library cell."""
    for index in library.layer_indexes():
        ours = db.Region(placed.begin_shapes_rec(target_layer(index)))
        theirs = db.Region(child.begin_shapes_rec(index))
        if not (ours ^ theirs).is_empty():
            return False
    return True


renamed = []


def fill(target, source):
    """Copy a library cell's shapes and instances into a cell of the layout, child cells by name."""
    for index in library.layer_indexes():
        shapes = source.shapes(index)
        if not shapes.is_empty():
            target.shapes(target_layer(index)).insert(shapes)
    for instance in source.each_inst():
        child = library.cell(instance.cell_index)
        placed = layout.cell(child.name)
        if placed is None:
            placed = layout.create_cell(child.name)
            fill(placed, child)
        elif placed.is_ghost_cell():
            placed.ghost_cell = False
            fill(placed, child)
        elif child.name not in filled and not same_shapes(placed, child):
            # A via of a block's GDS can share its name with a different via
            # that the DEF made, so the block keeps its own under a new name.
            own_name = f"{source.name}_{child.name}"
            placed = layout.cell(own_name)
            if placed is None:
                placed = layout.create_cell(own_name)
                fill(placed, child)
                renamed.append(child.name)
        filled.add(placed.name)
        array = instance.cell_inst.dup()
        array.cell_index = placed.cell_index()
        target.insert(array)


# A cell that a block's layout has filled already is skipped, or its
# shapes would be drawn twice.
filled = set()
missing = []
empty = []
for cell in [cell for cell in layout.each_cell() if cell.is_ghost_cell()]:
    if not cell.is_ghost_cell():
        continue
    source = library.cell(cell.name)
    cell.ghost_cell = False
    filled.add(cell.name)
    if source is not None:
        fill(cell, source)
    elif any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in arguments.empty):
        empty.append(cell.name)
    else:
        missing.append(cell.name)

if missing:
    sys.exit(f"merge_gds: no layout for {len(missing)} cells: {', '.join(sorted(missing)[:10])}")

# ===============================================================
# Pins
# ===============================================================

# The DEF reader draws pins on the pin datatype alone. Each pin shape is
# drawn on the metal datatype too, so that the pin is metal for the
# design-rule deck and for a level above that joins it.
pin_shapes = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    shapes = top.shapes(index)
    metal = top.shapes(layout.layer(db.LayerInfo(info.layer, DRAWN)))
    for shape in shapes.each():
        if not shape.is_text():
            metal.insert(shape)
            pin_shapes += 1

# ===============================================================
# Output
# ===============================================================

layout.cleanup()
save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(arguments.out, save)

print(f"merge_gds: {top.name} with {layout.cells()} cells written to {arguments.out}")
print(f"merge_gds: {pin_shapes} pin shapes drawn on metal")
for name in macros:
    print(f"merge_gds: macro {name} from its own GDS, {layout.cell(name).child_cells()} child cells")
if renamed:
    print(f"merge_gds: block cells renamed apart from the DEF's: {', '.join(sorted(renamed))}")
if empty:
    print(f"merge_gds: left empty, no layout in the kit: {', '.join(sorted(empty))}")
