source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/eco.odb {slow fast}
set_dont_use $tree_dont_use_cells

# EXTRACTED TIMING
extract_timing power_recover.before

# FLOORS
# Every change must leave setup and hold on or above these. Sign-off reads setup on the
# symbol input paths up to 2 ps worse than this extraction, and hold near the margin up to
# 0.5 ps worse, so each floor stands 2 ps above its margin. Where the routed database
# starts below a floor, no change may take it lower.
set setup_floor [expr {min($setup_margin + 2, [worst_slack -max])}]
set hold_floor [expr {min($hold_margin + 2, [worst_slack -min])}]
puts [format "floors: setup %.2f ps, hold %.2f ps" $setup_floor $hold_floor]

# KEPT CELLS
# The clock network (tree buffers, clock gates and the SRAM clock buffers), the SRAMs and
# the synchronizer flops keep their cells, so that the insertion delay stays as released.
# The scan enable tree keeps its cells too: both modes hold it constant, so this timer
# checks no slew on it, and sign-off does.
proc kept_cell {inst} {
  if {[get_property $inst is_macro] || [get_property $inst is_clock_gate]} {
    return 1
  }
  if {[string match DFFHQN* [get_property $inst ref_name]]} {
    return 1
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
      return 1
    }
  }
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Worst setup slack on the paths through a cell
proc cell_slack {inst} {
  set slack 1e30
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} continue
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
set allowed_violations [limit_violations]

# The first master that keeps both floors and the slew and load limits, else the old one
proc try_masters {inst masters} {
  set old [get_property $inst liberty_cell]
  foreach master $masters {
    if {![replace_cell $inst [lindex [get_lib_cells */$master] 0]]} continue
    if {[worst_slack -max] >= $::setup_floor && [worst_slack -min] >= $::hold_floor
        && [limit_violations] <= $::allowed_violations} {
      return 1
    }
  }
  replace_cell $inst $old
  return 0
}

# Cells that pass the filter, most setup slack first
proc by_slack {filter} {
  set found {}
  foreach inst [get_cells *] {
    if {[kept_cell $inst] || ![{*}$filter $inst]} continue
    lappend found [list $inst [cell_slack $inst]]
  }
  lmap entry [lsort -real -decreasing -index 1 $found] { lindex $entry 0 }
}

proc flavour_report {} {
  set counts {}
  foreach inst [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $inst ref_name] -> flavour]} {
      dict incr counts $flavour
    }
  }
  puts "cells by flavour: $counts"
}
flavour_report

# FLAVOUR SWAP
# RVT first, else LVT for an SLVT cell. The three flavours share one layout, so no wire
# moves. Flops go first, because each saves several times what a logic cell saves.
proc higher_flavour {inst} {
  regexp {_ASAP7_75t_(L|SL)$} [get_property $inst ref_name]
}
proc lower_flavours {cell} {
  regexp {^(.*)_ASAP7_75t_(L|SL)$} $cell -> base flavour
  if {$flavour eq "SL"} {
    return [list ${base}_ASAP7_75t_R ${base}_ASAP7_75t_L]
  }
  return [list ${base}_ASAP7_75t_R]
}
proc flop {inst} {
  expr {[higher_flavour $inst] && [get_property $inst is_sequential]}
}
proc logic {inst} {
  expr {[higher_flavour $inst] && ![get_property $inst is_sequential]}
}
foreach kind {flop logic} {
  set cells [by_slack $kind]
  set swapped 0
  foreach inst $cells {
    incr swapped [try_masters $inst [lower_flavours [get_property $inst ref_name]]]
  }
  puts [format "flavour swap: %d of %d %s cells, setup %.2f ps, hold %.2f ps" \
    $swapped [llength $cells] $kind [worst_slack -max] [worst_slack -min]]
}
flavour_report

# DOWNSIZING
# Smaller drives of the same family and flavour, smallest first. Their pins move, so their
# nets are routed again, inside the incremental session that the flavour swaps stay out of.
set drive_name {^(.+?)x\d+(?:p\d+)?f?_ASAP7_75t_(R|L|SL)$}
set drives {}
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  if {[get_property $lib_cell dont_use] || ![regexp $drive_name $name -> family flavour]} continue
  dict set drives $family $flavour $name [get_property $lib_cell area]
}
proc smaller_drives {cell} {
  if {![regexp $::drive_name $cell -> family flavour]} {
    return {}
  }
  set sizes [dict get $::drives $family $flavour]
  if {![dict exists $sizes $cell]} {
    return {}
  }
  set area [dict get $sizes $cell]
  set found {}
  dict for {name size} $sizes {
    if {$size < $area} {
      lappend found [list $name $size]
    }
  }
  lmap entry [lsort -real -index 1 $found] { lindex $entry 0 }
}
proc sized_down {inst} {
  expr {[llength [smaller_drives [get_property $inst ref_name]]] > 0}
}

global_route -start_incremental
set cells [by_slack sized_down]
set resized 0
foreach inst $cells {
  incr resized [try_masters $inst [smaller_drives [get_property $inst ref_name]]]
}
puts [format "downsizing: %d of %d cells, setup %.2f ps, hold %.2f ps" \
  $resized [llength $cells] [worst_slack -max] [worst_slack -min]]

# SCAN ENABLE TREE
# Both modes hold scan_en constant, so the timer checks no slew on its tree, which
# sign-off does at SS. The case analysis is lifted while the tree's slew is repaired.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
puts [format "scan enable tree repaired: setup %.2f ps, hold %.2f ps" [worst_slack -max] [worst_slack -min]]
legalize
global_route -end_incremental
route_details power_recover

# SAVE
# Written before extraction, which drops the router's patches
write_db $build_dir/power_recover.odb

# TIMING ON THE NEW WIRES
extract_timing power_recover

# REPAIR
# The new wires to the resized cells can take a little more than the floors left. Where
# setup or hold then falls under its margin, the eco stage's repair mends it.
if {[worst_slack -max] < $setup_margin || [worst_slack -min] < $hold_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_floor
  repair_hold
  legalize
  global_route -end_incremental
  route_details power_recover
  write_db $build_dir/power_recover.odb
  extract_timing power_recover
}

# TIMING
report_corners
report_slack_summary
