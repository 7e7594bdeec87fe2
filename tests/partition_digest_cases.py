import sys

import klayout.db as db

# ARGUMENTS
# partition_digest_cases.py GDS PARTITION OUTPUT_FOLDER
gds_file, partition_name, folder = sys.argv[1:4]

layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()
partition = layout.cell(partition_name)
if partition is None:
    sys.exit(f"no cell {partition_name} in {gds_file}")
site_dbu = round(0.054 / layout.dbu)

# ONE PLACEMENT OF THE PARTITION MOVED BY ONE SITE
placement = next((inst for inst in top.each_inst() if inst.cell_index == partition.cell_index()), None)
if placement is None:
    sys.exit(f"the top cell {top.name} does not place {partition_name}")
placement.transform(db.Trans(site_dbu, 0))
layout.write(f"{folder}/moved_partition.gds")
placement.transform(db.Trans(-site_dbu, 0))
print(f"moved_partition.gds: one placement of {partition_name} moved by {site_dbu} database units")

# A CHANGED PARTITION
# One more M3 wire in the partition's own cell, and a via structure that only the
# partition places, as a rebuilt partition brings
m3 = layout.layer(30, 0)
partition.shapes(m3).insert(db.DBox(20.0, 40.0, 20.024, 42.0))
via = layout.create_cell("VIA_via3_4_respin")
via.shapes(layout.layer(35, 0)).insert(db.DBox(-0.012, -0.012, 0.012, 0.012))
via.shapes(m3).insert(db.DBox(-0.012, -0.03, 0.012, 0.03))
via.shapes(layout.layer(40, 0)).insert(db.DBox(-0.03, -0.012, 0.03, 0.012))
partition.insert(db.DCellInstArray(via.cell_index(), db.DTrans(20.012, 41.0)))
layout.write(f"{folder}/new_partition.gds")
print(f"new_partition.gds: one M3 rectangle and one reference to a new via structure added to {partition_name}")
