source flow/top/settings.tcl
open_stage $build_dir/repair.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK
# The clock enters at the middle west channel and runs along it to a hub at the spine
# middle. From there a trunk runs north and south along the spine with a buffer at each
# partition row. Each row has a tap of its own that feeds the clock pins of its two
# partitions, which face each other across the spine. The spine tap, another branch of
# the hub, clocks the estimator, the crossings and the reset pipeline. The trunk is built
# of SLVT buffers, so that the partitions and the banks get their clock early.
proc place_clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::trunk_buffer] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}
proc box_um {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}
proc clock_pin_y {name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[lindex [[[[ord::get_db_block] findInst $name] findITerm core_clk] getAvgXY] 2] / double($dbu)}
}

set spine_x [expr {([lindex [box_um [lindex $west_column 0]] 2] + [lindex [box_um [lindex $east_column 0]] 0]) / 2}]
set middle [expr {[llength $west_column] / 2}]
set hub_y [expr {([lindex [box_um [lindex $west_column [expr {$middle - 1}]]] 1] + \
  [lindex [box_um [lindex $west_column $middle]] 3]) / 2}]

# The core_clk net keeps only its port; every sink moves to a tap below.
set port_net [[$block findBTerm core_clk] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}
set net [place_clock_buffer clock_root [expr {$core_margin + 1.0}] $hub_y $port_net]
set net [place_clock_buffer clock_channel [expr {($core_margin + $spine_x) / 2}] $hub_y $net]
set hub_net [place_clock_buffer clock_hub [expr {$spine_x - $trunk_offset}] $hub_y $net]

set row_taps {}
foreach rows [list [lreverse [lrange $west_column 0 [expr {$middle - 1}]]] [lrange $west_column $middle end]] {
  set trunk_net $hub_net
  foreach name $rows {
    set row [lsearch $west_column $name]
    set trunk_net [place_clock_buffer clock_trunk_$row [expr {$spine_x + $trunk_offset}] [clock_pin_y $name] $trunk_net]
    dict set row_taps $row [place_clock_buffer clock_row_$row $spine_x [clock_pin_y $name] $trunk_net]
  }
}
set spine_net [place_clock_buffer clock_spine $spine_x $hub_y $hub_net]

# BANK TAPS
# Each bank has a branch of its own from the hub, a repeater and a tap in the inner rows
# of its band, outside the balancing of the partitions. The outputs are timed from the
# core_clk port, and this branch leaves them room for the bank's insertion delay.
set north_y [expr {[lindex [box_um [lindex $west_column 0]] 3] + $partition_halo + 2 * $row_height}]
set south_y [expr {[lindex [box_um [lindex $west_column end]] 1] - $partition_halo - 3 * $row_height}]
set net [place_clock_buffer clock_branch_north [expr {$spine_x - $trunk_offset}] [expr {($hub_y + $north_y) / 2}] $hub_net]
set north_bank_net [place_clock_buffer clock_bank_north $spine_x $north_y $net]
set net [place_clock_buffer clock_branch_south [expr {$spine_x - $trunk_offset}] [expr {($hub_y + $south_y) / 2}] $hub_net]
set south_bank_net [place_clock_buffer clock_bank_south $spine_x $south_y $net]

# SINKS BY TAP
foreach iterm $sinks {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $partition} {
    set row [expr {max([lsearch $west_column $name], [lsearch $east_column $name])}]
    $iterm connect [dict get $row_taps $row]
  } elseif {[regexp {^g_bank\\\[\d\\\]\.u_input_bank\.} $name]} {
    $iterm connect $north_bank_net
  } elseif {[regexp {^g_bank\\\[\d\\\]\.u_output_bank\.} $name]} {
    $iterm connect $south_bank_net
  } else {
    $iterm connect $spine_net
  }
}
foreach {name net} [list north $north_bank_net south $south_bank_net spine $spine_net] {
  puts "tap $name: [llength [$net getITerms]] pins"
}

# TREES BELOW THE TAPS
# The tree builder works on the spine tap, the nets behind the clock gates and hclk, and
# leaves the trunk as it stands. Each bank tap drives the gates and valid registers of its
# band itself, one level less than a tree there.
set_dont_touch [get_cells clock_*]
set tree_nets [list [$spine_net getName] [[[$block findBTerm hclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
build_clock_tree -clk_nets $tree_nets -sink_clustering_size $clock_leaf_fanout
set_propagated_clock [all_clocks]

# ARRIVALS
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}
proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { arrival $pin }]] / [llength $pins]}
}

# Clock pins below a net, each with the gate that it sits behind or none
proc clock_sinks {net {gate ""}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend found {*}[clock_sinks [[$inst findITerm GCLK] getNet] [$inst getName]]
    } elseif {[string match BUF* $master]} {
      lappend found {*}[clock_sinks [[$inst findITerm Y] getNet] $gate]
    } else {
      lappend found [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $gate]
    }
  }
  return $found
}
proc sink_pins {sinks {which all}} {
  lmap sink $sinks {
    lassign $sink pin gate
    if {$which eq "free" && $gate ne "" || $which eq "gated" && $gate eq ""} continue
    set pin
  }
}

# BALANCE
# A single pin that comes early gets a delay cell in front of it, or a clock buffer where
# the gap is smaller than a delay cell. A group of pins on one leaf always gets a clock
# buffer: a delay cell there would drive the whole leaf, beyond the clock slew limit, and
# further rounds add buffers until the gap is closed.
proc pad {pins gap name} {
  set cell [expr {$gap > 40 && [llength $pins] == 1 ? $::clock_delay_cell : $::clock_buffer}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set touched [lmap owner [get_cells -of_objects $pins] {
    if {![[sta::sta_to_db_inst $owner] isDoNotTouch]} continue
    set owner
  }]
  if {[llength $touched]} {
    unset_dont_touch $touched
  }
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
  set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name ${name}_delay \
    -net_name ${name}_delay_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch [concat [list $buffer] $touched]
  estimate_parasitics -placement
}

# Registers on the tree itself wait for those behind its clock gates, one leaf net at a
# time. Where a bank tap drives them directly, across its band, each gets a cell of its own.
proc balance_gates {net name} {
  set gated [sink_pins [clock_sinks $net] gated]
  for {set round 1} {$round <= 6} {incr round} {
    set aim [mean_arrival $gated]
    set early {}
    foreach pin [sink_pins [clock_sinks $net] free] {
      if {$aim - [arrival $pin] > $::clock_balance_step} {
        set leaf [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {[string match clock_bank_* [[[$leaf getFirstOutput] getInst] getName]]} {
          dict lappend early [get_full_name $pin] $pin
        } else {
          dict lappend early [$leaf getName] $pin
        }
      }
    }
    if {![dict size $early]} break
    dict for {leaf pins} $early {
      pad $pins [expr {$aim - [mean_arrival $pins]}] ${name}_free
    }
  }
  set free [sink_pins [clock_sinks $net] free]
  puts [format "%s: %d free registers at %.1f ps, %d behind gates at %.1f ps" $name \
    [llength $free] [mean_arrival $free] [llength $gated] [mean_arrival $gated]]
}
estimate_parasitics -placement
balance_gates $north_bank_net bank_north
balance_gates $south_bank_net bank_south
balance_gates $spine_net spine
balance_gates [[$block findBTerm hclk] getNet] hclk

# Every row tap is padded up to the latest one.
set row_pins [dict map {row net} $row_taps { sink_pins [clock_sinks $net] }]
set row_aim [tcl::mathfunc::max {*}[lmap pins [dict values $row_pins] { mean_arrival $pins }]]
dict for {row pins} $row_pins {
  set count 0
  while {[set gap [expr {$row_aim - [mean_arrival $pins]}]] > $clock_balance_step && $count < 8} {
    incr count
    pad [get_pins clock_row_$row/A] $gap clock_row_$row
  }
  puts [format "row %d: %.1f ps at the partition pins, %d delay cells" $row [mean_arrival $pins] $count]
}

# PARTITION LATENCY
# The partition's slow view gives the earliest and latest arrival behind its clock pin
# (min_clock_tree_path and max_clock_tree_path). The tree balances the top's own
# registers against their mean, taken at the slew that the row taps give.
proc view_latency {lib_file slew} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin_at [string first "pin(\"core_clk\")" $text]
  set latency 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $text $pin_at]
    regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
    set at [string first "lu_table_template($template)" $text]
    regexp -start $at {index_1\("([^"]+)"\)} $text -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set index 0
    while {$index < [llength $slews] - 2 && [lindex $slews [expr {$index + 1}]] < $slew} {
      incr index
    }
    lassign [lrange $slews $index [expr {$index + 1}]] slew_low slew_high
    lassign [lrange $values $index [expr {$index + 1}]] value_low value_high
    set latency [expr {$latency + ($value_low + ($value_high - $value_low) * ($slew - $slew_low) / ($slew_high - $slew_low)) / 2}]
  }
  return $latency
}
# The spine tap is padded until the mean of its registers lies the partition latency
# behind the partition pins.
set partition_pins [concat {*}[dict values $row_pins]]
set slew [get_property [lindex $partition_pins 0] slew_max_rise]
set partition_latency [view_latency [lindex $slow_libs end] $slew]
set spine_aim [expr {[mean_arrival $partition_pins] + $partition_latency}]
puts [format "partition latency %.1f ps at a slew of %.1f ps, spine aim %.1f ps" $partition_latency $slew $spine_aim]
set spine_pins [sink_pins [clock_sinks $spine_net]]
set count 0
while {[set gap [expr {$spine_aim - [mean_arrival $spine_pins]}]] > $clock_balance_step && $count < 16} {
  incr count
  pad [get_pins clock_spine/A] $gap clock_spine
}
puts [format "spine: %.1f ps at %d registers, %d delay cells" [mean_arrival $spine_pins] [llength $spine_pins] $count]

# The output bank lies bank_offset behind the input bank. Hold at the ports counts from the
# mean arrival, and the input registers need to be clocked well before it, the output
# registers less so.
set input_pins [sink_pins [clock_sinks $north_bank_net]]
set output_pins [sink_pins [clock_sinks $south_bank_net]]
set count 0
while {abs([set gap [expr {[mean_arrival $input_pins] + $bank_offset - [mean_arrival $output_pins]}]]) > $clock_balance_step \
    && $count < 8} {
  incr count
  if {$gap > 0} {
    pad [get_pins clock_bank_south/A] $gap clock_bank_south
  } else {
    pad [get_pins clock_bank_north/A] [expr {-$gap}] clock_bank_north
  }
}
puts [format "banks: input %.1f ps, output %.1f ps at %d registers each, %d delay cells" \
  [mean_arrival $input_pins] [mean_arrival $output_pins] [llength $input_pins] $count]

# LEGALIZE
join_bank_regions
legalize

# TIMING
# The port budgets are read again against the mean arrival of the tree.
estimate_parasitics -placement
read_constraints
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# SAVE
write_db $build_dir/cts.odb
