import fnmatch
import os
import sys

import klayout.db as db

# ARGUMENTS
# gds.py DEF OUT.gds TECHNOLOGY.lyt ALLOW_EMPTY LEF... -- GDS...
def_file, out_file, technology_file, allow_empty = sys.argv[1:5]
rest = sys.argv[5:]
lef_files = [os.path.abspath(name) for name in rest[:rest.index("--")]]
gds_files = [os.path.abspath(name) for name in rest[rest.index("--") + 1:]]

# DEF
# The DEF counts 1000 units to the micron and the kit's layouts 4000, so the reader
# scales the DEF and says so. Every cell stays a shell of its own name here, so that the layouts of the kit fill it
# below. The LEF paths are absolute, since those of the technology file count from the
# DEF's folder and a wrong one only costs the vias a warning.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The kit's libraries bring every cell; those that the design does not use are dropped.
for gds_file in gds_files:
    layout.read(gds_file)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# EMPTY CELLS
# A cell that no layout filled is an error, except the SRAM model, which has no layout.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        if fnmatch.fnmatch(cell.name, allow_empty):
            cell.clear_insts()
            continue
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {' '.join(sorted(empty))}")

# WRITE
if len(layout.top_cells()) != 1:
    sys.exit(f"top cells: {' '.join(cell.name for cell in layout.top_cells())}")
layout.write(out_file)
print(f"wrote {out_file}: top {top.name}, {layout.cells()} cells")
