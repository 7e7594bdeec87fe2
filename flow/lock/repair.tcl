source flow/lock/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/edit.odb {slow fast}
set_dont_use $tree_dont_use_cells
set block [ord::get_db_block]

# EXTRACTED TIMING
read_spef $build_dir/edit.spef
read_constraints

# RELEASED CELLS
# The repair may buffer and size the new cells alone. Released and spare cells are
# untouchable, and locked while the legalizer places what the repair adds.
set added {}
foreach name [split [string trim [read [open $build_dir/lock_added.txt]]] \n] {
  dict set added $name 1
}
set released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name] && ![string match spare_* $name]} continue
  $inst setDoNotTouch 1
  dict set released $name [list [$inst getLocation] [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# REPAIR
# Released cells are locked before the repair as well, which otherwise shifts some of them
# by a site or two to make room for its buffers.
dict for {name item} $released {
  [$block findInst $name] setPlacementStatus LOCKED
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold

# SCAN LINKS OF THE NEW REGISTERS
# The new links are short wires between neighbours, whose hold sign-off reads some 7 ps
# worse than the flow's estimate. The scan input of every new register, and the one that a
# new register feeds, gets delay cells until its hold slack is at least scan_hold_margin.
set scan_pins {}
foreach name [dict keys $added] {
  set inst [$block findInst $name]
  if {[string match spare_* $name] || [$inst findITerm SI] eq "NULL"} continue
  lappend scan_pins "$name/SI"
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend scan_pins "[[$iterm getInst] getName]/SI"
    }
  }
}
# The functional constraints hold scan_en at 0, under which the timer checks no scan input,
# so the constant is lifted while the links are padded.
unset_case_analysis [get_ports scan_en]
set padded 0
foreach pin [lsort -unique $scan_pins] {
  set sta_pin [get_pins -quiet $pin]
  if {[llength $sta_pin] != 1} {
    error "scan input $pin not found by the timer"
  }
  for {set round 0} {$round < 3} {incr round} {
    set slack [get_property $sta_pin slack_min]
    if {$slack >= $scan_hold_margin} break
    # The delay cell goes on the net; the released register behind the pin stays as it is.
    set load [$block findInst [file dirname $pin]]
    set untouchable [$load isDoNotTouch]
    $load setDoNotTouch 0
    insert_buffer -load_pins $sta_pin -buffer_cell $scan_hold_cell -buffer_name scan_hold -net_name scan_hold
    $load setDoNotTouch $untouchable
    incr padded
  }
}
puts "scan links: $padded delay cells on [llength [lsort -unique $scan_pins]] scan inputs"
read_constraints
repair_timing -setup -setup_margin $eco_setup_margin
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
legalize_change
dict for {name item} $released {
  [$block findInst $name] setPlacementStatus [lindex $item 1]
}
set moved [lmap {name item} $released {
  set inst [$block findInst $name]
  if {[$inst getLocation] eq [lindex $item 0]} continue
  list $name [lindex $item 2] [[$inst getMaster] getName] [lindex $item 0] [$inst getLocation]
}]
if {[llength $moved]} {
  error "[llength $moved] released cells moved in legalization: [lrange $moved 0 9]"
}
global_route -end_incremental
route_details repair

# SAVE
write_db $build_dir/repair.odb

# TIMING
extract_timing repair
report_corners
report_slack_summary
