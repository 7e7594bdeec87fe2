# routing layers
set top_routing_layer M7
set signal_layers M2-M7

# SRAM turned with its pins away from the edge
set sram [lindex [lmap inst [[ord::get_db_block] getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }] 0]
$sram setPlacementStatus PLACED
$sram setOrient MY

# symbol input moved to the east edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name sym_in_valid -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 100.0] \
  -pin_size {0.240 0.024} -force_to_die_boundary

# chain 0 runs on into chain 1
set block [ord::get_db_block]
set end_net [[$block findBTerm "scan_out\[0\]"] getNet]
set first_si [lindex [lmap iterm [[[$block findBTerm "scan_in\[1\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} { set iterm } else continue
}] 0]
$first_si disconnect
$first_si connect $end_net
