source flow/top/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/eco.odb {slow fast}
set_dont_use $tree_dont_use_cells
read_spef $build_dir/eco.spef
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DRIVERS
# Two kinds of driver pass the estimates of the repairs and miss the slew limit at
# sign-off, whose timer follows the resistance of the wire to each load: a delay cell of
# the clock balancing that drives more than one pin (the clock stage no longer makes one,
# and the check stays as a guard), and a small driver of many loads far from it. Each
# takes a strong cell of its kind, and only what changes is placed and routed again.
proc reach {net} {
  lassign [[$net getFirstOutput] getAvgXY] found x0 y0
  set far 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    set far [expr {max($far, abs($x - $x0) + abs($y - $y0))}]
  }
  expr {$far / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
set far_loads 8               ;# a small driver of this many loads or more
set far_reach 60.0            ;# with a load this far away, um
global_route -start_incremental
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  if {$output eq "" || [set net [$output getNet]] eq "NULL" || [$net isDoNotTouch]} continue
  set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]
  if {$master eq $clock_delay_cell && [string match *_delay* [$inst getName]] && $loads > 1} {
    dict set swaps [$inst getName] $clock_buffer
  } elseif {[regexp {^(INV|BUF)x[123]_ASAP7_75t_(\w+)$} $master -> kind flavour] && $loads >= $far_loads \
      && [reach $net] > $far_reach} {
    dict set swaps [$inst getName] ${kind}x4_ASAP7_75t_$flavour
  }
}
dict for {name cell} $swaps {
  puts "driver $name: [get_property [get_cells $name] ref_name] to $cell"
  unset_dont_touch [get_cells $name]
  replace_cell [get_cells $name] [get_lib_cells */$cell]
}

# HOLD
# The stronger clock cells bring their leaves a little earlier.
repair_hold

# LEGALIZE AND ROUTE
join_bank_regions
legalize
global_route -end_incremental
route_details eco_drive

# SAVE
write_db $build_dir/eco_drive.odb

# TIMING
extract_timing eco_drive
report_corners
report_slack_summary
