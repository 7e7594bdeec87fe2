source flow/top/settings.tcl
open_stage $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows get the partition's grid (M1 and M2 rails, M5 and M6 straps). M7
# straps run north to south over the whole die and M8 and M9 form the mesh above it;
# M9 holds the supply pins.
core_grid M9 [list M7 $m7_strap M8 $m8_strap M9 $m9_strap]
# The default via arrays above M6 break the cut spacing of the kit.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITION GRID
# The M7 straps of the core grid cross each partition's M6 pins and take vias to them.
set partitions [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  $inst getName
}]
define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $partitions \
  -halo [lrepeat 4 $partition_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# TIMING
report_worst_slack -max
report_tns

# SAVE
write_db $build_dir/pdn.odb
