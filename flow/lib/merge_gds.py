# Stream the final DEF with the kit's layer map, and fill in the cells from the kit's GDS

import fnmatch
import os
import sys

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
lefdef = options.lefdef_config

# The technology's LEF paths count from the DEF's folder, so the flow's own list replaces them.
lefdef.lef_files = [os.path.abspath(path) for path in lef_files.split()]
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True
# Every cell comes in as an empty placeholder, which the GDS libraries below fill.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in gds_files.split():
    layout.read(path)

# cells that no library filled
allowed = allow_empty.split()
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed):
            # written as an empty cell, so the instance keeps its reference
            cell.ghost_cell = False
            continue
        empty.append(cell.name)
if empty:
    print("cells without layout: " + " ".join(sorted(empty)))
    sys.exit(1)

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# Without the time of writing, two builds from one checkout give the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(gds_out, save_options)
print("wrote %s, top cell %s" % (gds_out, top.name))
