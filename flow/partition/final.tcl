source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/$final_start.odb {slow fast}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKS
check_constrained

# SAVE
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc $build_dir/final.sdc

# TIMING
extract_timing final
report_corners
report_clock_skew
report_clock_latency
report_slack_summary
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/final.paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  >> $build_dir/final.paths.txt
