source flow/partition/settings.tcl
open_stage $build_dir/scan_stitch.odb
set_dont_use $dont_use_cells

# LEGALIZE
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SAVE
write_placed place_detail
