source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/route_detail.odb {slow fast}
set_dont_use $tree_dont_use_cells

# EXTRACTED TIMING
extract_timing eco.before

# REPAIR
# Setup and hold are repaired on the extracted wires, and only the cells that the repair
# adds or moves are placed and routed again. Setup is repaired once more behind the hold
# buffers, which take some of it on the symbol inputs.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold
repair_timing -setup -setup_margin $eco_setup_margin
legalize
global_route -end_incremental
route_details eco

# SAVE
write_db $build_dir/eco.odb

# TIMING
extract_timing eco
report_corners
report_slack_summary
