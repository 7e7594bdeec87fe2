source flow/partition/settings.tcl
open_stage $build_dir/place_global.odb

# SCAN FLOPS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set chain_length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
if {$chain_length > $scan_chain_limit} {
  error "[llength $flops] scan flops need chains of $chain_length, over $scan_chain_limit"
}

# CHAINS BY LOCATION
# Chain j takes the j-th band of flops from the north. Within a band the chain snakes
# east and west through an even number of strips, so both ends lie near the scan pins
# on the west edge.
set flops [lsort -real -decreasing -index 2 $flops]
set chains {}
for {set j 0} {$j < $scan_chains} {incr j} {
  set band [lrange $flops [expr {$j * $chain_length}] [expr {($j + 1) * $chain_length - 1}]]
  lappend chains [serpentine $band $scan_strip_height]
}

# STITCH
for {set j 0} {$j < $scan_chains} {incr j} {
  stitch_chain $j [lindex $chains $j]
}

# CHECKS
# The CI flow ends here: every endpoint constrained, SRAMs legal, every supply pin tied.
# The grid itself is checked once the cells sit in their rows.
check_constrained
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED} || [$inst getOrient] ne "R0"
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "SRAM [$inst getName] is not fixed in R0 inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "SRAMs [$inst getName] and [$other getName] overlap"
    }
  }
}
check_supply_pins

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SAVE
write_placed scan_stitch
