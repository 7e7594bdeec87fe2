source flow/top/settings.tcl
open_stage $build_dir/place_global.odb

# SCAN FLOPS BY CLOCK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fabric_flops [lmap cell [all_registers -clock hclk -cells] { [sta::sta_to_db_inst $cell] getName }]
set core_flops {}
set fabric {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set flop [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[$inst getName] in $fabric_flops} {
    lappend fabric $flop
  } else {
    lappend core_flops $flop
  }
}

# CHAINS BY LOCATION
# The core_clk flops are cut into bands from the north, one for each core chain, and each
# chain snakes east and west through an even number of strips of its band. The hclk
# flops form one chain of their own, so no chain mixes clocks.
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
set chain_count [llength $scan_core_chains]
set chain_length [expr {int(ceil([llength $core_flops] / double($chain_count)))}]
set core_flops [lsort -real -decreasing -index 2 $core_flops]
set chains {}
foreach j $scan_core_chains {
  set band [lrange $core_flops [expr {$j * $chain_length}] [expr {($j + 1) * $chain_length - 1}]]
  dict set chains $j [serpentine $band $scan_strip_height]
}
dict set chains $scan_fabric_chain [serpentine $fabric $scan_strip_height]
dict for {j chain} $chains {
  if {[llength $chain] > $scan_chain_limit} {
    error "scan chain $j has [llength $chain] flops, over $scan_chain_limit"
  }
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
dict for {j chain} $chains {
  set net [[$block findBTerm "scan_in\[$j\]"] getNet]
  foreach inst $chain {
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
  puts "scan chain $j: [llength $chain] flops"
}

# CHECKS
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  error "unconstrained endpoints:\n$unconstrained"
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
