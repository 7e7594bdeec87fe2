source flow/top/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/route_detail.odb {slow fast}
set_dont_use $tree_dont_use_cells

# EXTRACTED TIMING
extract_timing eco.before

# REPAIR
# Slew, setup and hold are repaired on the extracted wires, and only the cells that the
# repair adds or moves are placed and routed again. Slew is repaired once more behind the
# timing repairs, which also size cells down.
global_route -start_incremental
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold
repair_timing -setup -setup_margin $eco_setup_margin
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
join_bank_regions
legalize
global_route -end_incremental
route_details eco

# SLEW ROUND
# The first round prices its new wires by estimate, and some long ones, such as the scan
# links between the spine and the bands, come out slower once routed. They are read
# extracted once more, buffered where they break a slew limit (now without a margin, which
# the bank regions have no room for) and routed again.
extract_timing eco.round
global_route -start_incremental
repair_design -max_wire_length $max_wire_length

# The scan enable is a constant in both modes, so the timer gives its tree no slew and the
# repairs above pass it over, while sign-off holds it to the limit all the same. Its tree
# is repaired with the constant lifted.
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $max_wire_length
read_constraints
join_bank_regions
legalize
global_route -end_incremental
route_details eco

# SAVE
write_db $build_dir/eco.odb

# TIMING
extract_timing eco
report_corners
report_slack_summary
