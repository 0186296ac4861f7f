import os
import sys

import pya

environment = os.environ
technology = pya.Technology()
technology.load(environment["KLAYOUT_TECH"])

# reader options from the platform's layer map
# the technology file names its LEF by a path relative to the DEF, so the
# LEFs are given here with full paths.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [environment["TECH_LEF"]] + environment["CELL_LEFS"].split()
config.read_lef_with_def = False

# cells from their own GDS, kept as instances
libraries = []
for path in environment["CELL_GDS"].split():
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(environment["DEF"], options)
top = layout.top_cell()

# every placed cell must have a layout
empty = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.bbox().empty():
        empty.append(cell.name)
if empty:
    print("cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

layout.write(environment["GDS"])
print("wrote %s: top %s, %d cells" % (environment["GDS"], top.name, layout.cells()))
