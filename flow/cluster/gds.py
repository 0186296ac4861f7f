import os
import re
import sys

import pya

environment = os.environ
technology = pya.Technology()
technology.load(environment["KLAYOUT_TECH"])

# reader options from the platform's layer map
# the reader takes LEF paths relative to the DEF's folder, so every LEF is
# given here with its full path.
options = technology.load_layout_options
config = options.lefdef_config
lefs = [environment["TECH_LEF"]] + environment["CELL_LEFS"].split() + environment["MACRO_LEFS"].split()
config.lef_files = [os.path.abspath(path) for path in lefs]
config.read_lef_with_def = False

# kit cells and the tile from their own GDS, kept as instances
libraries = []
for path in environment["CELL_GDS"].split() + [environment["BLOCK_GDS"]]:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(environment["DEF"], options)
top = layout.top_cell()

# the tile's GDS holds its own copies of the kit cells, which the reader
# brings in under new names. their instances go back to the kit's cell of
# the same name, and the copies are dropped.
renamed = 0
for index in list(top.each_child_cell()) + [
        child for cell in top.each_child_cell() for child in layout.cell(cell).each_child_cell()]:
    cell = layout.cell(index)
    if cell is None:
        continue
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if not match or not layout.has_cell(match.group(1)):
        continue
    original = layout.cell(match.group(1))
    for parent_instance in list(cell.each_parent_inst()):
        instance = parent_instance.child_inst()
        instance.cell_index = original.cell_index()
    layout.delete_cell(cell.cell_index())
    renamed += 1

# every placed cell but the SRAMs must have a layout
# the SRAMs have no GDS in the kit and stay black boxes, as sign-off takes
# them.
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if re.match(r"fakeram", cell.name):
        continue
    if cell.is_ghost_cell() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

layout.write(environment["GDS"])
print("wrote %s: top %s, %d cells, %d copies of kit cells dropped" % (
    environment["GDS"], top.name, layout.cells(), renamed))
