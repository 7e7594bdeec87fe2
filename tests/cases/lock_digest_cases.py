import re
import sys

import klayout.db as db

# ARGUMENTS
# lock_digest_cases.py DEF GDS OUTPUT_FOLDER
def_file, gds_file, folder = sys.argv[1:4]

# DEF: ONE SPARE CELL MOVED BY ONE SITE
site = None
units = None
moved = None
with open(def_file) as source, open(f"{folder}/moved_cell.def", "w") as target:
    for line in source:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if site is None and line.startswith("ROW "):
            site = int(line.split("STEP")[1].split()[0])
        match = None if moved else re.match(r"(\s+- (spare_\S+) .*\+ PLACED \( )(\d+)( .*)", line, re.DOTALL)
        if match:
            moved = match.group(2)
            line = f"{match.group(1)}{int(match.group(3)) + site}{match.group(4)}"
        target.write(line)
if not moved:
    sys.exit(f"no placed spare cell in {def_file}")
print(f"moved_cell.def: {moved} moved by {site} DEF units")

# GDS
layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
site_dbu = round(site / units / layout.dbu)

# One more M4 wire in the top cell, which a metal-only change may add
m4 = layout.layer(40, 0)
wire = top.shapes(m4).insert(db.DBox(90.0, 240.0, 90.024, 242.0))
layout.write(f"{folder}/metal_wire.gds")
top.shapes(m4).erase(wire)
print("metal_wire.gds: one M4 rectangle added to the top cell")

# Vias of the change: a reference to a via structure that the partition also uses, and one
# to a via structure of a new size
old_via = top.insert(db.DCellInstArray(layout.cell("VIA_VIA45").cell_index(), db.DTrans(90.012, 241.0)))
new_via = layout.create_cell("VIA_via4_5_change")
new_via.shapes(layout.layer(45, 0)).insert(db.DBox(-0.012, -0.012, 0.012, 0.012))
new_via.shapes(m4).insert(db.DBox(-0.012, -0.03, 0.012, 0.03))
new_via.shapes(layout.layer(50, 0)).insert(db.DBox(-0.03, -0.012, 0.03, 0.012))
new_instance = top.insert(db.DCellInstArray(new_via.cell_index(), db.DTrans(90.012, 240.2)))
layout.write(f"{folder}/metal_vias.gds")
old_via.delete()
new_instance.delete()
layout.delete_cell(new_via.cell_index())
print("metal_vias.gds: two via references added to the top cell, one of them to a new via structure")

# One scan flop of the top moved by one site
flop = next(inst for inst in top.each_inst() if inst.cell.name.startswith("SDFHx1"))
flop.transform(db.Trans(site_dbu, 0))
layout.write(f"{folder}/moved_instance.gds")
flop.transform(db.Trans(-site_dbu, 0))
print(f"moved_instance.gds: one {flop.cell.name} moved by {site_dbu} database units")

# One gate shape of an inverter moved by one database unit
inverter = layout.cell("INVx1_ASAP7_75t_R")
gate = layout.layer(7, 0)
shape = next(iter(inverter.shapes(gate).each()))
inverter.shapes(gate).transform(shape, db.Trans(1, 0))
layout.write(f"{folder}/changed_cell.gds")
print("changed_cell.gds: one gate shape of INVx1_ASAP7_75t_R moved by one database unit")
