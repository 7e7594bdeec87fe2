source flow/partition/settings.tcl
open_stage $build_dir/repair.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROOT GATE
# The root gate stands in the rows in front of the clock pin, so the whole gated tree
# hangs below it and only the free branch runs from the pin.
set root_gate [$block findInst $root_gate_name]
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set row_y [expr {$core_margin + $row_height * floor(($pin_y - $core_margin) / $row_height)}]
set site_x [expr {$core_margin + $site_width * round($root_gate_offset / $site_width)}]
$root_gate setLocation [expr {round($site_x * $dbu)}] [expr {round($row_y * $dbu)}]
set_placement_padding -global -left 1 -right 1
detailed_placement
lassign [$root_gate getLocation] x y
puts [format "root gate at %.3f %.3f um, clock pin at y %.3f um" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin_y]

# SRAM CLOCK PINS
# Taken off the root net while the tree is built, then fed by a buffer of their own from
# the level above the leaves. Built as sinks of the tree, the SRAMs come out far earlier
# than the flops around them and their inputs need many hold buffers. Hung straight on
# a leaf, their 25 fF pins make that leaf late.
set sram_nets {}
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {wclk rclk}} continue
    dict set sram_nets $inst [$iterm getNet]
    dict lappend sram_pins $inst $iterm
    $iterm disconnect
  }
}

# TREE
build_clock_tree {*}$clock_tree_options

# SRAM CLOCK BUFFERS
# A leaf is a net of the tree below the SRAMs' own clock net that drives registers.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}
set buffer_master [[ord::get_db] findMaster $clock_buffer]
dict for {inst pins} $sram_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set parent ""
  set best_distance 0
  foreach leaf [clock_leaves [dict get $sram_nets $inst]] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$parent eq "" || $distance < $best_distance} {
      set parent [[$driver findITerm A] getNet]
      set best_distance $distance
    }
  }
  set name clkbuf_[string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  set row [expr {round((double($pin_y) / $dbu - $core_margin) / $row_height)}]
  set x [expr {$pin_x - round(($sram_halo + 1.0) * $dbu)}]
  set y [expr {round(($core_margin + $row * $row_height) * $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%s fed by %s from %s" [$inst getName] $name [$parent getName]]
}
foreach iterm [concat {*}[dict values $sram_pins]] {
  if {[$iterm getNet] eq "NULL"} {
    error "SRAM clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
}
global_connect

# INPUT GATE
# sym_in_valid enables the P0 gate straight from its pin, and the gating check counts
# from the gate's own clock pin, a whole gated branch ahead of its registers. The gate
# is clocked later until they lag the mean arrival by input_gate_lag. The lag stays
# small, because the P0 registers also need hold buffers on every symbol input.
set gated_clock_pins {}
set nets [get_nets -of_objects [get_pins $input_gate_name/GCLK]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      lappend gated_clock_pins $pin
    } else {
      lappend nets {*}[get_nets -of_objects [get_pins -of_objects [get_property $pin instance] -filter "direction == output"]]
    }
  }
}
proc gated_lag {pins} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  expr {$sum / [llength $pins] - [mean_clock_arrival core_clk]}
}
lassign [[[$block findInst $input_gate_name] findITerm CLK] getAvgXY] found gate_x gate_y
set delay_buffers 0
set lag [gated_lag $gated_clock_pins]
puts [format "input gate: %d registers, %.1f ps from the mean arrival" [llength $gated_clock_pins] $lag]
# Before a further buffer, the slower cells of input_gate_trim_cells are tried in the last
# one's place, so that the lag ends just over input_gate_lag and not up to a whole buffer
# beyond it, which would widen the spread by as much.
set last_buffer ""
while {$lag < $input_gate_lag && $delay_buffers < 8} {
  if {$last_buffer ne "" && [llength $input_gate_trim_cells]} {
    foreach cell $input_gate_trim_cells {
      replace_cell $last_buffer [get_lib_cells */$cell]
      set lag [gated_lag $gated_clock_pins]
      puts [format "input gate: last delay buffer %s, %.1f ps from the mean arrival" $cell $lag]
      if {$lag >= $input_gate_lag} break
    }
    if {$lag >= $input_gate_lag} break
    replace_cell $last_buffer [get_lib_cells */$input_gate_delay_cell]
  }
  incr delay_buffers
  set last_buffer [insert_buffer -buffer_cell $input_gate_delay_cell -load_pins [get_pins $input_gate_name/CLK] \
    -buffer_name clkbuf_input_gate_$delay_buffers -net_name clknet_input_gate_$delay_buffers \
    -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]]
  set lag [gated_lag $gated_clock_pins]
  puts [format "input gate: %d delay buffers, %.1f ps from the mean arrival" $delay_buffers $lag]
}

# LEGALIZE
detailed_placement
check_placement -verbose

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
