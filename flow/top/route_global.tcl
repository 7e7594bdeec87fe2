source flow/top/settings.tcl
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
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
join_bank_regions
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/route_global.congestion.rpt

# TIMING
estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/route_global.paths.txt

# SAVE
write_db $build_dir/route_global.odb
