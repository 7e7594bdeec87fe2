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
# Built without looking at the data paths, with leaves of up to 64 registers at a slew aim
# of 60 ps, the tree takes 154 buffers instead of 182 and its registers' mean arrival at FF
# comes 9 ps earlier with a spread 6 ps narrower (tree stages alone on the 1.3 build's
# placed database, runs/lowpower.rst). The input gate's last delay buffer is trimmed to a
# slower cell, so that the P0 registers lag the mean by about 20 ps and not 33, which had
# set the spread.
set clock_tree_options {-sink_clustering_size 64}
set clock_leaf_slew 60
set clock_tree_timing 0
set input_gate_trim_cells {BUFx3_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_R
                           BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R}

# ROUTING
set final_start power_recover ;# cells with slack take lower-power flavours and sizes after the ECO round
