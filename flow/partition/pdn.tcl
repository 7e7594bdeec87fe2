source flow/partition/settings.tcl
open_stage $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the rows, M5 straps down to them, M6 straps as the block pins.
core_grid M6

# SRAM GRID
# The SRAM rails run on M4, so M5 straps cross them at a finer pitch than the core straps.
set srams [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getName
}]
define_pdn_grid -name sram -voltage_domains CORE -macro -instances $srams \
  -halo [lrepeat 4 $sram_halo]
add_pdn_stripe -grid sram -layer M5 {*}$sram_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
report_worst_slack -max
report_tns

# SAVE
write_db $build_dir/pdn.odb
