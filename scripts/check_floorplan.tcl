# TARGETS
# From the specification's floorplan and scan plan for the partition.
set target_utilization 0.52
set utilization_tolerance 0.01
set aspect_range {1.3 1.7}
set band_north 30.0
set band_south 30.0
set sram_offset_range {10.0 14.0}
set chain_count 8
set chain_limit 700
set top_layer M6
set layers {M1 M2 M3 M4 M5 M6}

source flow/partition/settings.tcl
read_db $build_dir/[expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "repair"}].odb
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set failures 0
proc result {name ok detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  expr {$value / $::dbu}
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]

# SETTINGS
result settings_utilization [expr {abs($core_utilization - $target_utilization) < 1e-6}] "core_utilization $core_utilization"
result settings_layers [expr {$top_routing_layer eq $top_layer && [lindex [split $signal_layers -] 1] eq $top_layer
                               && [lindex [split $clock_layers -] 1] eq $top_layer}] \
  "signal $signal_layers, clock $clock_layers, top $top_routing_layer"
result settings_chains [expr {$scan_chains == $chain_count && $scan_chain_limit <= $chain_limit}] \
  "$scan_chains chains of at most $scan_chain_limit"

# UTILIZATION
# Cells of the netlist (scan flops included), taps and SRAMs over the core; buffers of
# the repair steps are counted apart.
set netlist_area 0.0
set added_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$inst getSourceType] eq "TIMING"} {
    set added_area [expr {$added_area + $area}]
  } else {
    set netlist_area [expr {$netlist_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$netlist_area / $core_area}]
result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.1f%% of %.0f um2 (%.1f%% with repair buffers)" [expr {100 * $utilization}] $core_area \
     [expr {100 * ($netlist_area + $added_area) / $core_area}]]

# OUTLINE
set aspect [expr {$die_height / $die_width}]
result outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "%.2f x %.2f um, height over width %.2f" $die_width $die_height $aspect]

# SRAMS
foreach inst $srams {
  set box [$inst getBBox]
  set offset [um [expr {[$box xMin] - [$die xMin]}]]
  set pins_west 1
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[[$mterm getBBox] xMin] != 0} {
      set pins_west 0
    }
  }
  result sram_orientation [expr {[$inst getOrient] eq "R0" && $pins_west}] "[$inst getName] [$inst getOrient]"
  result sram_offset [expr {$offset >= [lindex $sram_offset_range 0] && $offset <= [lindex $sram_offset_range 1]}] \
    [format "%s %.2f um from the west edge" [$inst getName] $offset]
}
set stack_bottom [tcl::mathfunc::min {*}[lmap inst $srams { [$inst getBBox] yMin }]]
set stack_top [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] yMax }]]
set stack_middle [um [expr {($stack_bottom + $stack_top) / 2.0 - [$die yMin]}]]
result sram_stack [expr {abs($stack_middle - $die_height / 2) < 1.0}] \
  [format "stack centre %.2f um, die centre %.2f um" $stack_middle [expr {$die_height / 2}]]

# KEEP-OUTS
# No cell centre within an SRAM or its halo. Centres, because a global placement is not
# legal yet; once legalized, the rows that the halo cuts hold every cell to its edge.
set intruders {}
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach sram $srams {
    set keep [$sram getBBox]
    if {$x > [$keep xMin] - $halo && $x < [$keep xMax] + $halo && $y > [$keep yMin] - $halo && $y < [$keep yMax] + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
result keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells in SRAM halos [lrange $intruders 0 4]"

# PINS
# Every signal pin on the west edge, in pin_order from north to south, symbol inputs in
# the north band and symbol outputs in the south band.
set misplaced {}
set previous_y inf
set out_of_order {}
foreach pattern $pin_order {
  set names [lsort -decreasing -dictionary [lmap bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    $bterm getName
  }]]
  foreach name $names {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]]
    set side_ok [expr {[$box xMin] == [$die xMin]}]
    if {[string match sym_in_* $name]} {
      set band_ok [expr {$y >= $die_height - $band_north}]
    } elseif {[string match sym_out_* $name]} {
      set band_ok [expr {$y <= $band_south}]
    } else {
      set band_ok [expr {$y > $band_south && $y < $die_height - $band_north}]
    }
    if {!$side_ok || !$band_ok} {
      lappend misplaced $name
    }
    if {$y >= $previous_y} {
      lappend out_of_order $name
    }
    set previous_y $y
  }
}
set signal_pins [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
result pin_sides [expr {[llength $misplaced] == 0}] "$signal_pins pins, [llength $misplaced] off the west edge or their band [lrange $misplaced 0 4]"
result pin_order [expr {[llength $out_of_order] == 0}] "[llength $out_of_order] out of order [lrange $out_of_order 0 4]"

# LAYERS
set high_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $layers} {
        incr high_shapes
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] ni $layers} {
        incr high_shapes
      }
    }
  }
}
result layers [expr {$high_shapes == 0}] "$high_shapes pin or supply shapes above $top_layer"

# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN, across any buffers and
# inverters that repair put on the way, to its scan_out port.
proc next_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
set scan_flops [lmap inst [$block getInsts] { if {[[$inst getMaster] findMTerm SI] ne "NULL"} { set inst } else continue }]
set visited [dict create]
set chain_faults {}
set lengths {}
for {set j 0} {$j < $chain_count} {incr j} {
  set bterm [$block findBTerm "scan_in\[$j\]"]
  set length 0
  set loads [next_loads [$bterm getNet]]
  while {1} {
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $j forks or ends after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$j\]"} {
        lappend chain_faults "chain $j ends at $object"
      }
      break
    }
    if {[dict exists $visited $object]} {
      lappend chain_faults "chain $j meets [$object getName] twice"
      break
    }
    dict set visited $object 1
    incr length
    set loads [next_loads [[$object findITerm QN] getNet]]
  }
  lappend lengths $length
}
set longest [tcl::mathfunc::max {*}$lengths]
result chain_length [expr {$longest <= $chain_limit && [llength $chain_faults] == 0}] \
  "lengths $lengths [join $chain_faults {; }]"
result chain_cover [expr {[dict size $visited] == [llength $scan_flops]}] \
  "[dict size $visited] of [llength $scan_flops] scan flops on the chains"
set synchronizer_flops 0
foreach inst $scan_flops {
  foreach pattern $scan_exclude_modules {
    if {[string match $pattern* [[$inst getModule] getName]]} {
      incr synchronizer_flops
    }
  }
}
result chain_synchronizers [expr {$synchronizer_flops == 0}] "$synchronizer_flops synchronizer flops on chains"

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "all floorplan checks passed"
