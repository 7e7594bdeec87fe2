source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/hold.odb {slow fast}
set_dont_use $tree_dont_use_cells

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route_global.congestion.rpt \
  -verbose

# REPAIR ON THE ROUTES
# Cells that the repairs add or move are placed and routed again incrementally.
estimate_parasitics -global_routing
read_constraints
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold
legalize
global_route -end_incremental -congestion_report_file $build_dir/route_global.congestion.rpt

# TIMING
estimate_parasitics -global_routing
report_corners
report_clock_skew
report_slack_summary
report_paths route_global

# SAVE
write_db $build_dir/route_global.odb
