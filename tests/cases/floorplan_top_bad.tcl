# configuration receiver register moved up to the slave at the north end of the spine
set block [ord::get_db_block]
set moved [lindex [lmap inst [$block getInsts] {
  if {[string match u_config_receiver.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} { set inst } else continue
}] 0]
set north [lindex [[[$block findGroup north_units] getRegion] getBoundaries] 0]
$moved setLocation [$north xMin] [$north yMin]
