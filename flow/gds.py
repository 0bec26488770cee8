import os
import re
import sys

import pya

# Values come from klayout -rd: tech_file, def_file, gds_out, top, lef_files and cell_gds
# (lists joined by commas), and allow_empty (the start of the names of cells without layout).
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The technology file names its LEF relative to the DEF's folder, which would lose the
# vias of a DEF written elsewhere. Every LEF is given by its full path instead.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files.split(",")]

# LAYOUT FROM THE DEF
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells read from the LEF are emptied and filled from the kit's GDS. Vias that the DEF
# instantiates stay as read.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cell_gds.split(","):
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top)
merged_top.copy_tree(layout.cell(top))

# CHECKS
# Only the memories, which have no layout in the kit, may stay empty.
allowed = re.compile(allow_empty)
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed.match(cell.name):
            print(f"GDS {cell.name} has no layout and stays a black box")
        else:
            print(f"GDS error: {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"GDS error: {cell.name} is not placed in {top}")
        errors += 1

if errors:
    sys.exit(1)
merged.write(gds_out)
print(f"GDS written to {gds_out}")
