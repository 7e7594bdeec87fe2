source flow/top/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts.odb
set_dont_use $tree_dont_use_cells

# PORT BUDGETS
# The constraints are read again once the wires are estimated, so that every port delay
# counts from the mean clock arrival of the built tree.
estimate_parasitics -placement
read_constraints

# ELECTRICAL REPAIR
# Long wires are cut wherever they are, so that the scan links between the spine and the
# bands and the nets from the west edge get their repeaters before they are routed.
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length

# SETUP REPAIR
repair_timing -setup -setup_margin $setup_margin

# LEGALIZE
join_bank_regions
legalize

# TIMING
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_paths cts_repair

# SAVE
write_db $build_dir/cts_repair.odb
