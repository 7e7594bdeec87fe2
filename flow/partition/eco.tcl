source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/route_detail.odb {slow fast}
set_dont_use $tree_dont_use_cells

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.before.spef
read_spef $build_dir/eco.before.spef
read_sdc $sdc_file

# REPAIR
# Setup and hold are repaired on the extracted wires, and only the cells that the repair
# adds or moves are placed and routed again. Setup is repaired once more behind the hold
# buffers, which take some of it on the symbol inputs.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
  -output_drc $build_dir/eco.drc.rpt -verbose 1

# SAVE
write_db $build_dir/eco.odb

# TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
read_sdc $sdc_file
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
