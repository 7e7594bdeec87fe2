# TARGETS
# From the physical plan of the top.
set channel_limit 10.0
set orientations {west MY east R0}
set top_layer M7
set chain_count 6
set chain_limit 700
set fabric_chain 5
set plan_north_units {u_ahb_slave u_config_sender u_status_receiver}
set plan_middle_units {u_freq_estimator u_config_receiver u_status_sender u_reset_ctrl}
set middle_reach 60.0          ;# middle units from the middle channel's centre
set legal_shift 2.0            ;# repeaters may leave their planned sites by this much

source flow/top/settings.tcl
open_stage $build_dir/[expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "repair"}].odb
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
proc centre {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set die [$block getDieArea]
set columns [dict create west $west_column east $east_column]
set partitions [concat $west_column $east_column]
set boxes [dict create]
foreach name $partitions {
  dict set boxes $name [[$block findInst $name] getBBox]
}
set partitions_top [um [tcl::mathfunc::max {*}[lmap name $partitions { [dict get $boxes $name] yMax }]]]
set partitions_bottom [um [tcl::mathfunc::min {*}[lmap name $partitions { [dict get $boxes $name] yMin }]]]
set spine [list [um [[dict get $boxes [lindex $west_column 0]] xMax]] [um [[dict get $boxes [lindex $east_column 0]] xMin]]]
set channel_spans {}
for {set row 0} {$row < [llength $west_column] - 1} {incr row} {
  lappend channel_spans [list [um [[dict get $boxes [lindex $west_column [expr {$row + 1}]]] yMax]] \
    [um [[dict get $boxes [lindex $west_column $row]] yMin]]]
}
proc in_channel {y} {
  foreach span $::channel_spans {
    if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
proc in_band {y} {
  expr {$y >= $::partitions_top || $y <= $::partitions_bottom}
}
proc in_spine {x} {
  expr {$x > [lindex $::spine 0] && $x < [lindex $::spine 1]}
}

# SETTINGS
result settings_layers [expr {$top_routing_layer eq $top_layer && [lindex [split $signal_layers -] 1] eq $top_layer
                               && [lindex [split $clock_layers -] 1] eq $top_layer}] \
  "signal $signal_layers, clock $clock_layers, top $top_routing_layer"
result settings_chains [expr {[llength $scan_core_chains] + 1 == $chain_count && $scan_chain_limit <= $chain_limit}] \
  "[expr {[llength $scan_core_chains] + 1}] chains of at most $scan_chain_limit"

# PARTITIONS
# Columns of partitions either side of the spine, the west one mirrored, with plain
# channels between the rows.
set wrong_orient {}
foreach side {west east} {
  foreach name [dict get $columns $side] {
    set inst [$block findInst $name]
    if {[$inst getOrient] ne [dict get $orientations $side] || ![$inst isFixed]} {
      lappend wrong_orient "$name [$inst getOrient] [$inst getPlacementStatus]"
    }
  }
}
result partition_orient [expr {[llength $wrong_orient] == 0}] \
  "west column [dict get $orientations west], east column [dict get $orientations east], fixed: [llength $wrong_orient] otherwise [join $wrong_orient {, }]"
set widest 0.0
set unaligned 0
foreach side {west east} {
  set column [dict get $columns $side]
  for {set row 0} {$row < [llength $column] - 1} {incr row} {
    set upper [dict get $boxes [lindex $column $row]]
    set lower [dict get $boxes [lindex $column [expr {$row + 1}]]]
    set widest [expr {max($widest, [um [expr {[$upper yMin] - [$lower yMax]}]])}]
    if {[$upper xMin] != [$lower xMin]} {
      incr unaligned
    }
  }
}
result channels [expr {$widest <= $channel_limit && $unaligned == 0}] \
  [format "widest channel %.2f um (at most %.1f), %d partitions out of their column" $widest $channel_limit $unaligned]

# Every partition pin on the edge that faces the spine
set off_spine {}
set partition_pins 0
foreach side {west east} {
  foreach name [dict get $columns $side] {
    set inst [$block findInst $name]
    set edge [expr {$side eq "west" ? [[$inst getBBox] xMax] : [[$inst getBBox] xMin]}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      incr partition_pins
      set box [$iterm getBBox]
      if {($side eq "west" && [$box xMax] != $edge) || ($side eq "east" && [$box xMin] != $edge)} {
        lappend off_spine "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result partition_pins [expr {[llength $off_spine] == 0}] \
  "$partition_pins pins, [llength $off_spine] off the spine edge [lrange $off_spine 0 4]"

# PINS
# Symbol inputs on the north edge and outputs on the south edge, in subcarrier order with
# the west subcarriers west of the middle. On the west edge, AHB-Lite beside the north
# band, clock, reset, scan enable and the lower half of the scan inputs at the mouth of
# the middle channel, the upper half of the scan inputs at the upper channel and the scan
# outputs at the lower one.
set middle_channel [lindex $channel_spans [expr {[llength $channel_spans] / 2}]]
set upper_channel [lindex $channel_spans 0]
set lower_channel [lindex $channel_spans end]
set scan_width [llength [get_ports scan_in*]]
proc west_place {name} {
  if {[regexp {^(hclk|ahb_)} $name]} {
    return [list $::partitions_top [um [[$::block getDieArea] yMax]]]
  }
  if {[regexp {^scan_in\[(\d+)\]$} $name -> bit] && $bit >= $::scan_width / 2} {
    return $::upper_channel
  }
  if {[string match scan_out* $name]} {
    return $::lower_channel
  }
  return $::middle_channel
}
set misplaced {}
set signal_pins 0
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lassign [centre $box] x y
  if {[regexp {^sym_(in|out)_(valid|data)_(\d+)} $name -> direction kind k]} {
    set edge_ok [expr {$direction eq "in" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
    set side_ok [expr {($k < [llength $west_column]) == ($x < [um [$die xMax]] / 2)}]
    if {!$edge_ok || !$side_ok} {
      lappend misplaced $name
    }
    dict lappend spans "$direction $k" $x
  } else {
    lassign [west_place $name] low high
    if {[$box xMin] != [$die xMin] || $y < $low || $y > $high} {
      lappend misplaced $name
    }
  }
}
set out_of_order {}
foreach direction {in out} {
  for {set k 0} {$k < [llength $partitions] - 1} {incr k} {
    set next [expr {$k + 1}]
    if {[tcl::mathfunc::max {*}[dict get $spans "$direction $k"]] >= [tcl::mathfunc::min {*}[dict get $spans "$direction $next"]]} {
      lappend out_of_order "sym_${direction}_$k/$next"
    }
  }
}
result pin_edges [expr {[llength $misplaced] == 0}] "$signal_pins pins, [llength $misplaced] off their edge or place [lrange $misplaced 0 4]"
result pin_order [expr {[llength $out_of_order] == 0}] "[llength $out_of_order] subcarrier groups out of order [lrange $out_of_order 0 4]"

# BANKS AND UNITS
# Bank registers in their band under their own pins
set outside_band {}
set bank_flops 0
foreach group [$block getGroups] {
  if {![regexp {^(input|output)_bank_(\d+)$} [$group getName] -> kind k]} continue
  set region_box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    incr bank_flops
    lassign [centre [$inst getBBox]] x y
    set band_ok [expr {$kind eq "input" ? $y >= $partitions_top : $y <= $partitions_bottom}]
    set under_pins [expr {$x >= [um [$region_box xMin]] && $x <= [um [$region_box xMax]]}]
    if {!$band_ok || !$under_pins} {
      lappend outside_band [$inst getName]
    }
  }
}
result bank_bands [expr {$bank_flops > 0 && [llength $outside_band] == 0}] \
  "$bank_flops bank registers, [llength $outside_band] outside their band or pins [lrange $outside_band 0 2]"
# Every register of each unit, and every other cell that the floorplan gave its region,
# inside that region. Buffers that repair puts on the unit's long wires may stand outside.
# The slave's region lies in the spine with its top beside row 0, and the estimator's about
# the middle channel.
set middle_y [expr {([lindex $middle_channel 0] + [lindex $middle_channel 1]) / 2}]
set row0_box [dict get $boxes [lindex $west_column 0]]
foreach {group_name units} [list north_units $plan_north_units middle_units $plan_middle_units] {
  set group [$block findGroup $group_name]
  if {$group eq "NULL"} {
    result region_$group_name 0 "no region $group_name"
    continue
  }
  set region_boxes [lmap box [[$group getRegion] getBoundaries] {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
  }]
  set ys [concat {*}[lmap box $region_boxes { list [lindex $box 1] [lindex $box 3] }]]
  set xs [concat {*}[lmap box $region_boxes { list [lindex $box 0] [lindex $box 2] }]]
  set region_ok [expr {[lindex $spine 0] <= [tcl::mathfunc::min {*}$xs] && [tcl::mathfunc::max {*}$xs] <= [lindex $spine 1]}]
  if {$group_name eq "north_units"} {
    set top [tcl::mathfunc::max {*}$ys]
    set region_ok [expr {$region_ok && $top <= [um [$row0_box yMax]] && [tcl::mathfunc::min {*}$ys] >= [um [$row0_box yMin]]}]
    set where [format "top %.1f um, row 0 from %.1f to %.1f um" $top [um [$row0_box yMin]] [um [$row0_box yMax]]]
  } else {
    set reach [expr {max(abs([tcl::mathfunc::min {*}$ys] - $middle_y), abs([tcl::mathfunc::max {*}$ys] - $middle_y))}]
    set region_ok [expr {$region_ok && $reach <= $middle_reach}]
    set where [format "at most %.1f um from the middle channel (%.0f)" $reach $middle_reach]
  }
  result region_$group_name $region_ok "[llength $region_boxes] boxes in the spine, $where"
  foreach unit $units {
    set cells 0
    set outside {}
    foreach inst [$block getInsts] {
      if {![string match $unit.* [$inst getName]]} continue
      if {[[$inst getMaster] findMTerm CLK] eq "NULL" && [$inst getGroup] ne $group} continue
      incr cells
      lassign [centre [$inst getBBox]] x y
      set inside 0
      foreach box $region_boxes {
        lassign $box x_low y_low x_high y_high
        if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend outside [$inst getName]
      }
    }
    result unit_$unit [expr {$cells > 0 && [llength $outside] == 0}] \
      "$cells cells, [llength $outside] outside $group_name [lrange $outside 0 2]"
  }
}

# SYMBOL BUSES
# Each bit is traced from its partition pin to its bank register. Repeaters stand in the
# bands and channels, no wire between two cells is longer than a partition and a channel
# (and what legalization adds), and a bus enters the spine only beside its own row.
set segment_limit [expr {[um [[dict get $boxes [lindex $west_column 0]] dy]] + $channel_limit + $legal_shift}]
proc neighbour {iterm direction} {
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    if {$direction eq "driver" && [$other isOutputSignal]} {
      return $other
    }
    if {$direction eq "load" && [$other isInputSignal] && $other ne $iterm} {
      return $other
    }
  }
  return ""
}
set longest 0.0
set longest_at ""
set stray {}
set unfinished {}
set bits 0
foreach name $partitions {
  set inst [$block findInst $name]
  set row_box [dict get $boxes $name]
  set row_span [list [expr {[um [$row_box yMin]] - $channel_limit}] [expr {[um [$row_box yMax]] + $channel_limit}]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match sym_* $pin]} continue
    incr bits
    set direction [expr {[string match sym_in* $pin] ? "driver" : "load"}]
    set here $iterm
    set steps 0
    while {1} {
      set next [neighbour $here $direction]
      if {$next eq "" || [incr steps] > 20} {
        lappend unfinished "$name/$pin"
        break
      }
      set distance [expr {abs([lindex [centre [$here getBBox]] 0] - [lindex [centre [$next getBBox]] 0])
                          + abs([lindex [centre [$here getBBox]] 1] - [lindex [centre [$next getBBox]] 1])}]
      if {$distance > $longest} {
        set longest $distance
        set longest_at "$name/$pin"
      }
      set cell [$next getInst]
      lassign [centre [$cell getBBox]] x y
      if {[string match bus_repeater* [$cell getName]] && ![in_band $y] && ![in_channel $y]} {
        lappend stray [$cell getName]
      }
      if {[in_spine $x] && ![in_band $y] && ($y < [lindex $row_span 0] || $y > [lindex $row_span 1])} {
        lappend stray [$cell getName]
      }
      if {[[$cell getMaster] findMTerm CLK] ne "NULL"} break
      set here [expr {$direction eq "driver" ? [$cell findITerm A] : [lindex [lmap term [$cell getITerms] {
        if {[$term isOutputSignal]} { set term } else continue }] 0]}]
      if {$here eq "NULL" || $here eq ""} {
        set here [lindex [lmap term [$cell getITerms] { if {[$term isInputSignal] && [$term getNet] ne "NULL"} { set term } else continue }] 0]
      }
    }
  }
}
result bus_trace [expr {$bits > 0 && [llength $unfinished] == 0}] \
  "$bits partition symbol pins, [llength $unfinished] not reaching a bank register [lrange $unfinished 0 2]"
result bus_segments [expr {$longest <= $segment_limit}] \
  [format "longest wire between two cells %.1f um at %s (at most %.1f)" $longest $longest_at $segment_limit]
result bus_repeaters [expr {[llength $stray] == 0}] \
  "[llength $stray] cells off the bands and channels or in the spine beside another row [lrange $stray 0 2]"

# KEEP-OUTS
set intruders {}
set halo [expr {round($partition_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [centre [$inst getBBox]] x y
  foreach name $partitions {
    set keep [dict get $boxes $name]
    if {$x > [um [expr {[$keep xMin] - $halo}]] && $x < [um [expr {[$keep xMax] + $halo}]]
        && $y > [um [expr {[$keep yMin] - $halo}]] && $y < [um [expr {[$keep yMax] + $halo}]]} {
      lappend intruders [$inst getName]
    }
  }
}
result keep_out [expr {[llength $intruders] == 0}] "[llength $intruders] cells over partitions or their halos [lrange $intruders 0 4]"

# LAYERS
set high_shapes 0
set layer_order [lmap layer [[[ord::get_db] getTech] getLayers] { if {[$layer getType] eq "ROUTING"} { $layer getName } else continue }]
set top_index [lsearch $layer_order $top_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[lsearch $layer_order [[$box getTechLayer] getName]] > $top_index} {
        incr high_shapes
      }
    }
  }
}
result layers [expr {$high_shapes == 0}] "$high_shapes signal pin shapes above $top_layer"

# SCAN CHAINS
# The top's chains from scan_in[j] through SI and QN to scan_out[j], across any buffers
# and inverters on the way, and the partitions' chains from their top ports to their pins.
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
      } elseif {[[$inst getMaster] isBlock]} {
        if {[string match scan_in* $pin]} {
          lappend found [list partition "[$inst getName]/$pin"]
        }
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
set fabric_flops [lmap cell [all_registers -clock hclk -cells] { get_full_name $cell }]
# Spare scan flops (spare_*) stand outside the chains while their scan input is tied. A
# metal change that stitches one in keeps its name, so a spare whose scan input is no
# longer on a tie cell's net is counted as a chain member.
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$other getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set tied_spares 0
set live_spares {}
set scan_flops [lmap inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} {
    if {[tied [$inst findITerm SI]]} {
      incr tied_spares
      continue
    }
    lappend live_spares [$inst getName]
  }
  set inst
}]
set visited [dict create]
set chain_faults {}
set lengths {}
for {set j 0} {$j < $chain_count} {incr j} {
  set length 0
  set fabric 0
  set loads [next_loads [[$block findBTerm "scan_in\[$j\]"] getNet]]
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
    if {$kind ne "flop" || [dict exists $visited $object]} {
      lappend chain_faults "chain $j meets $object"
      break
    }
    dict set visited $object 1
    incr length
    if {[get_full_name [sta::db_inst_to_sta $object]] in $fabric_flops} {
      incr fabric
    }
    set loads [next_loads [[$object findITerm QN] getNet]]
  }
  if {($j == $fabric_chain) != ($fabric == $length) || ($j != $fabric_chain && $fabric > 0)} {
    lappend chain_faults "chain $j holds $fabric hclk flops of $length"
  }
  lappend lengths $length
}
set longest_chain [tcl::mathfunc::max {*}$lengths]
result chain_length [expr {$longest_chain <= $chain_limit && [llength $chain_faults] == 0}] \
  "lengths $lengths [join $chain_faults {; }]"
result chain_cover [expr {[dict size $visited] == [llength $scan_flops]}] \
  "[dict size $visited] of [llength $scan_flops] scan flops on the chains, $tied_spares tied spares left out, [llength $live_spares] live spares counted [lrange $live_spares 0 2]"
set synchronizer_flops 0
foreach inst $scan_flops {
  foreach pattern $scan_exclude_modules {
    if {[string match $pattern* [[$inst getModule] getName]]} {
      incr synchronizer_flops
    }
  }
}
result chain_synchronizers [expr {$synchronizer_flops == 0}] "$synchronizer_flops synchronizer flops on chains"
set partition_faults {}
set partition_chains 0
foreach name $partitions {
  set k [string range $name [string length u_sc] end]
  set inst [$block findInst $name]
  set chains [llength [lmap iterm [$inst getITerms] { if {[string match scan_in* [[$iterm getMTerm] getName]]} { set iterm } else continue }]]
  for {set j 0} {$j < $chains} {incr j} {
    incr partition_chains
    set bit [expr {$chain_count + $chains * $k + $j}]
    set loads [next_loads [[$block findBTerm "scan_in\[$bit\]"] getNet]]
    if {$loads ne [list [list partition "$name/scan_in\[$j\]"]]} {
      lappend partition_faults "scan_in\[$bit\]"
    }
    set loads [next_loads [[$inst findITerm "scan_out\[$j\]"] getNet]]
    if {$loads ne [list [list port "scan_out\[$bit\]"]]} {
      lappend partition_faults "scan_out\[$bit\]"
    }
  }
}
result chain_partitions [expr {$partition_chains > 0 && [llength $partition_faults] == 0}] \
  "$partition_chains partition chains, [llength $partition_faults] ports not joined to their pin [lrange $partition_faults 0 4]"

if {$failures} {
  error "$failures floorplan checks failed"
}
puts "all floorplan checks passed"
