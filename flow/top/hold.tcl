source flow/top/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts_repair.odb {slow fast}
set_dont_use $tree_dont_use_cells
estimate_parasitics -placement
read_constraints

# HOLD REPAIR
# Hold is repaired at both corners together, so that the hold buffers are chosen with
# setup at the slow one in view. Most of it is on the symbol inputs, whose bank registers
# are clocked just ahead of the mean arrival that their hold budget counts from. A delay
# cell does the work of two buffers there in less room, which the bank regions lack.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# LEGALIZE
join_bank_regions
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# TIMING
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/hold.paths.txt

# SAVE
write_db $build_dir/hold.odb
