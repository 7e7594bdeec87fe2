# RELEASE 1.3
# The lower-power partition keeps the settings of release 1.0 but these.

# FLOORPLAN
# The outline is release 1.0's, so that release 1.2's top takes the new partition unchanged.
set core_size {71.874 107.73}

# CLOCK TREE
# The ring's eight entry gates and the stage gates hang below the root gate, and with a
# bound of 25 ps the tree builder pads the root gate's own registers up to them with
# clock buffers. A bound of 40 ps gives a balanced tree of 11 ps skew with a third fewer
# buffers and the insertion of release 1.0.
set clock_max_skew 40

# ROUTING
set final_start power_recover ;# cells with slack take lower-power flavours and sizes after the ECO round
