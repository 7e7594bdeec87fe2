source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/cts_repair.odb {slow fast}
set_dont_use $tree_dont_use_cells
estimate_parasitics -placement
read_constraints

# HOLD REPAIR
# Hold is repaired at both corners together, so that the hold buffers are chosen with
# setup at the slow one in view. The margin covers what flat timing across the top loses
# against the block alone.
repair_hold

# LEGALIZE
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
