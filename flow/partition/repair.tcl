source flow/partition/settings.tcl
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
legalize
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_paths repair

# SAVE
write_placed repair
