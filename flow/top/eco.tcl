source flow/top/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/route_detail.odb {slow fast}
set_dont_use $tree_dont_use_cells

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.before.spef
read_spef $build_dir/eco.before.spef
read_constraints

# REPAIR
# Slew, setup and hold are repaired on the extracted wires, and only the cells that the
# repair adds or moves are placed and routed again. Slew is repaired once more behind the
# timing repairs, which also size cells down.
global_route -start_incremental
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_timing -setup -setup_margin $eco_setup_margin
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
join_bank_regions
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer $top_routing_layer \
  -output_drc $build_dir/eco.drc.rpt -verbose 1

# SLEW ROUND
# The first round prices its new wires by estimate, and some long ones, such as the scan
# links between the spine and the bands, come out slower once routed. They are read
# extracted once more, buffered where they break a slew limit (now without a margin, which
# the bank regions have no room for) and routed again.
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco.round.spef
read_spef $build_dir/eco.round.spef
read_constraints
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
join_bank_regions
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
read_constraints
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
