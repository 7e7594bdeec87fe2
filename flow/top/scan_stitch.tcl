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
# Every core chain starts in the north band, below the scan inputs, takes a band of the
# spine and ends in the south band, above the scan outputs. Its ends are then bank
# registers, which the clock tree keeps near the mean arrival, as every register on a port
# path must be. Each band of flops is divided among the chains west to east, or north
# to south in the spine, and each part snakes east and west through an even number of
# strips. The hclk flops form one chain of their own, so no chain mixes clocks.
proc share {flops count sort} {
  set flops [lsort -real {*}$sort $flops]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $flops [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
  }
  return $parts
}
set partition_boxes [lmap name [concat $west_column $east_column] { [$block findInst $name] getBBox }]
set partitions_top [expr {[tcl::mathfunc::max {*}[lmap box $partition_boxes { $box yMax }]] / double($dbu)}]
set partitions_bottom [expr {[tcl::mathfunc::min {*}[lmap box $partition_boxes { $box yMin }]] / double($dbu)}]
set north {}
set spine {}
set south {}
foreach flop $core_flops {
  set y [lindex $flop 2]
  if {$y > $partitions_top} {
    lappend north $flop
  } elseif {$y < $partitions_bottom} {
    lappend south $flop
  } else {
    lappend spine $flop
  }
}
set chain_count [llength $scan_core_chains]
set chains {}
foreach j $scan_core_chains north_part [share $north $chain_count {-index 1}] \
    spine_part [share $spine $chain_count {-decreasing -index 2}] south_part [share $south $chain_count {-index 1}] {
  dict set chains $j [concat [serpentine $north_part $scan_strip_height] [serpentine $spine_part $scan_strip_height] \
    [serpentine $south_part $scan_strip_height]]
}
dict set chains $scan_fabric_chain [serpentine $fabric $scan_strip_height]
dict for {j chain} $chains {
  if {[llength $chain] > $scan_chain_limit} {
    error "scan chain $j has [llength $chain] flops, over $scan_chain_limit"
  }
}

# STITCH
dict for {j chain} $chains {
  stitch_chain $j $chain
}

# CHECKS
check_constrained
check_supply_pins

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns

# SAVE
write_placed scan_stitch
