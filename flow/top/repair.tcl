source flow/top/settings.tcl
open_stage $build_dir/place_detail.odb
set_dont_use $dont_use_cells

# PORT BUFFERS
buffer_ports

# ELECTRICAL REPAIR
# This also builds the buffer tree of scan_en.
estimate_parasitics -placement
repair_design

# SETUP REPAIR
repair_timing -setup

# LEGALIZE
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $build_dir/repair.paths.txt

# SAVE
write_db $build_dir/repair.odb
write_def $build_dir/repair.def
write_verilog $build_dir/repair.v
