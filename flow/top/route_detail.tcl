source flow/top/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/route_global.odb {slow fast}

# DETAILED ROUTE
# Signals are routed on M2 to M7 and reach the cell pins on M1.
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
  -output_drc $build_dir/route_detail.drc.rpt -verbose 1

# SAVE
# Written before extraction, which drops the router's patches.
write_db $build_dir/route_detail.odb

# TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route_detail.spef
read_spef $build_dir/route_detail.spef
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/route_detail.paths.txt
