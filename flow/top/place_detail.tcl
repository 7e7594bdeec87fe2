source flow/top/settings.tcl
open_stage $build_dir/scan_stitch.odb
set_dont_use $dont_use_cells

# LEGALIZE
# The bus repeaters take legal sites next to where the floorplan put them, and are then
# fixed there for the repairs.
set repeaters [lmap inst [[ord::get_db_block] getInsts] {
  if {![string match bus_repeater* [$inst getName]]} continue
  set inst
}]
foreach inst $repeaters {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
foreach inst $repeaters {
  $inst setPlacementStatus FIRM
}
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SAVE
write_placed place_detail
