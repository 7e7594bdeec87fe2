source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/route_global.odb {slow fast}

# DETAILED ROUTE
# Signals are routed on M2 to M6 and reach the cell pins on M1.
route_details route_detail

# SAVE
# Written before extraction, which drops the router's patches.
write_db $build_dir/route_detail.odb

# TIMING
extract_timing route_detail
report_slack_summary
report_paths route_detail
