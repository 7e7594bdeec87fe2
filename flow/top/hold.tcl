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
repair_hold

# LEGALIZE
join_bank_regions
legalize

# TIMING
estimate_parasitics -placement
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_slack_summary
report_checks -path_delay min -group_path_count 5 -digits 1 > $build_dir/hold.paths.txt

# SAVE
write_db $build_dir/hold.odb
