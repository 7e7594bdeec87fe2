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
proc serpentine {flops strip_height} {
  set flops [lsort -real -decreasing -index 2 $flops]
  set span [expr {[lindex $flops 0 2] - [lindex $flops end 2]}]
  set strips [expr {max(2, 2 * round($span / $strip_height / 2))}]
  set size [expr {int(ceil([llength $flops] / double($strips)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    lappend order {*}[lsort -real [expr {$strip % 2 ? "-decreasing" : "-increasing"}] -index 1 $part]
  }
  lmap flop $order { lindex $flop 0 }
}
set flops [lsort -real -decreasing -index 2 $flops]
set chains {}
for {set j 0} {$j < $scan_chains} {incr j} {
  set band [lrange $flops [expr {$j * $chain_length}] [expr {($j + 1) * $chain_length - 1}]]
  lappend chains [serpentine $band $scan_strip_height]
}

# STITCH
# The RTL ties scan_out low; the tie and its buffers go once the chain end drives the port.
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}
for {set j 0} {$j < $scan_chains} {incr j} {
  set net [[$block findBTerm "scan_in\[$j\]"] getNet]
  foreach inst [lindex $chains $j] {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$j\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $net
  set loose [list $old_net]
  while {[llength $loose]} {
    set loose_net [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[llength [$loose_net getBTerms]]} continue
    set loads [lmap iterm [$loose_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads]} continue
    foreach iterm [$loose_net getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend loose [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $loose_net
  }
  puts "scan chain $j: [llength [lindex $chains $j]] flops"
}

# CHECKS
# The CI flow ends here: every endpoint constrained, SRAMs legal, every supply pin tied.
# The grid itself is checked once the cells sit in their rows.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  error "unconstrained endpoints:\n$unconstrained"
}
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
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SAVE
write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
write_verilog $build_dir/scan_stitch.v
