# Streams a level's DEF out as GDS with the cells' own layouts merged in.
# Run as: klayout -zz -r flow/gds.py -rd def_file=... -rd top=... -rd out=...
#   -rd lefs="..." -rd gds="..." -rd tech=... -rd empty="regex ..."
import re
import sys

import pya

# LAYER MAP AND LEF FILES
# The LEF paths are given in full, since a technology file's relative paths
# count from the DEF's folder.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# The DEF reader makes a cell from each LEF abstract. Those are cleared and
# filled from the GDS libraries, except the vias that it made itself.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# VIA NAMES
# A hardened block's GDS holds via cells named as the DEF reader names them,
# and a via of the same name in this level's DEF can be drawn differently
# (VIA56_3_2_66_58 has a taller M6 enclosure at the top than in the lane).
# Reading the block would merge the two into the block's cell, so this
# level's own via takes the level's name as a prefix where a library has
# that name too.
library_names = set()
for library in gds.split():
    names = pya.Layout()
    names.read(library)
    library_names.update(cell.name for cell in names.each_cell())
for cell in layout.each_cell():
    if cell.name.startswith("VIA_") and cell.name in library_names:
        cell.name = f"{top}_{cell.name}"

for library in gds.split():
    layout.read(library)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top).copy_tree(layout.cell(top))

# MISSING LAYOUTS
allowed = [re.compile(pattern) for pattern in empty.split()]
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not any(pattern.fullmatch(cell.name) for pattern in allowed):
        print(f"gds: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(1)

stream.write(out)
print(f"gds: {out} written")
