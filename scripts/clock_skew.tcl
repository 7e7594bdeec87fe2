# The settings hold the library lists by corner, and use corner as a loop variable.
source flow/partition/settings.tcl
set corner $::env(SKEW_CORNER)
set out_dir $::env(SKEW_DIR)
set limit $::env(SKEW_LIMIT_PS)
foreach {name variable} {reference SKEW_INSERTION_PS reference_spread SKEW_SPREAD_PS later SKEW_LATER_PS \
    earlier SKEW_EARLIER_PS} {
  if {![info exists ::env($variable)] || ![string is double -strict $::env($variable)]} {
    puts "FAIL clock skew $corner: no figure in $variable"
    exit 1
  }
  set $name $::env($variable)
}
set instances {u_sc0 u_sc1 u_sc2 u_sc3 u_sc4 u_sc5 u_sc6 u_sc7}
file mkdir $out_dir

proc fail {message} {
  puts "FAIL clock skew $::corner: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

proc report_number {command pattern} {
  with_output_to_variable text { {*}$command }
  if {![regexp $pattern $text -> value]} {
    fail "no figure in the output of '$command': [string trim $text]"
  }
  return $value
}

# Arrival of the rising edge at a pin, midway between its early and late arrival, as
# sign-off takes a register's latency for the mean clock arrival
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no arrival of the rising edge at [get_full_name $pin] (early $early, late $late)"
    }
  }
  expr {($early + $late) / 2.0}
}

# Least, greatest and mean arrival of a group of pins, with the spread and the largest
# distance from the mean
proc figures {pins} {
  set times [lmap pin $pins { arrival $pin }]
  set least [tcl::mathfunc::min {*}$times]
  set greatest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set off [expr {max($greatest - $mean, $mean - $least)}]
  dict create count [llength $times] min $least max $greatest mean $mean spread [expr {$greatest - $least}] off $off
}

# Largest difference between two partitions on one figure: difference, earliest, latest
proc skew {partitions key} {
  set order [lsort -real -index 1 [lmap {instance row} $partitions { list $instance [dict get $row $key] }]]
  lassign [lindex $order 0] early_instance early
  lassign [lindex $order end] late_instance late
  list [expr {$late - $early}] $early_instance $late_instance
}

if {[catch {

# LIBRARIES
foreach lib [set ${corner}_libs] {
  read_liberty [need_file $lib]
}

# DESIGN AND WIRES
set top_netlist [need_file $::env(SKEW_TOP_NETLIST)]
set top_spef [need_file $::env(SKEW_TOP_SPEF)]
set part_netlist [need_file $::env(SKEW_PART_NETLIST)]
set part_spef [need_file $::env(SKEW_PART_SPEF)]
read_verilog $top_netlist
read_verilog $part_netlist
link_design marfa_cpr
set drivers [report_number {report_parasitic_annotation} {Found (\d+) unannotated}]
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $part_spef
}
set unannotated [report_number {report_parasitic_annotation} {Found (\d+) unannotated}]
set partial [report_number {report_parasitic_annotation} {Found (\d+) partially}]
if {$partial > 0 || $unannotated > 0.01 * $drivers} {
  fail "$unannotated of $drivers drivers without parasitics and $partial with them in part"
}

# CONSTRAINTS
# As in flat timing, the top's port budgets count from the mean arrival of the top's own
# registers, so all_registers is narrowed to the top while its constraints are read.
set ::clock_tree_built 1
rename all_registers all_registers_of_both_levels
proc all_registers {args} {
  lmap object [all_registers_of_both_levels {*}$args] {
    if {[string match u_sc?/* [get_full_name $object]]} continue
    set object
  }
}
read_sdc [need_file $::env(SKEW_SDC)]
rename all_registers {}
rename all_registers_of_both_levels all_registers
set_propagated_clock [all_clocks]

# REGISTER CLOCK PINS
# The SRAM's write clock has checks but no clock-to-output arc, so all_registers leaves it
# out, and it is added by name.
set core_pins [all_registers -clock core_clk -clock_pins]
set fabric_pins [all_registers -clock hclk -clock_pins]
set sram_write_pins [get_pins -quiet -hierarchical */wclk]
set groups {}
foreach pin [concat $core_pins $sram_write_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(u_sc\d)/} $name -> instance]} {
    dict lappend groups $instance $pin
  } elseif {[string match {g_bank\[*\].u_input_bank.*} $name]} {
    dict lappend groups input_bank $pin
  } elseif {[string match {g_bank\[*\].u_output_bank.*} $name]} {
    dict lappend groups output_bank $pin
  } elseif {[regexp {^(u_freq_estimator|u_config_receiver|u_status_sender|u_reset_ctrl)\.} $name -> unit]} {
    dict lappend groups $unit $pin
  }
}
foreach pin $fabric_pins {
  if {[string match u_ahb_slave.* [get_full_name $pin]]} {
    dict lappend groups u_ahb_slave $pin
  }
}
set top_groups {input_bank output_bank u_ahb_slave u_freq_estimator u_config_receiver u_status_sender u_reset_ctrl}
foreach group [concat $instances $top_groups] {
  if {![dict exists $groups $group]} {
    fail "no register found for $group"
  }
}

# PARTITIONS
set partitions {}
foreach instance $instances {
  set clock_pin [get_pins -quiet $instance/core_clk]
  if {![llength $clock_pin]} {
    fail "no clock pin $instance/core_clk"
  }
  set row [figures [dict get $groups $instance]]
  dict set row pin [arrival $clock_pin]
  dict set partitions $instance $row
}
set counts [lsort -unique [lmap instance $instances { dict get $partitions $instance count }]]
if {[llength $counts] > 1} {
  fail "the partitions hold different numbers of registers ([join $counts {, }])"
}

# INSERTION WINDOW
# A partition whose registers are clocked later than release 1.0's gives its inputs less
# hold and its outputs less setup against the frozen top, and an earlier one the reverse.
# Any widening of the spread is counted on both sides, since all of it may fall on the
# port registers of the group that binds.
set window {}
set latest {}
set earliest {}
foreach instance $instances {
  set row [dict get $partitions $instance]
  set shift [expr {[dict get $row mean] - [dict get $row pin] - $reference}]
  set wider [expr {max(0.0, [dict get $row spread] - $reference_spread)}]
  set late [expr {$shift + $wider}]
  set early [expr {$wider - $shift}]
  dict set window $instance [dict create inside [expr {$reference + $shift}] shift $shift wider $wider \
    late $late early $early]
  if {$latest eq "" || $late > [lindex $latest 1]} {
    set latest [list $instance $late]
  }
  if {$earliest eq "" || $early > [lindex $earliest 1]} {
    set earliest [list $instance $early]
  }
}

lassign [skew $partitions mean] register_skew register_early register_late
lassign [skew $partitions pin] pin_skew pin_early pin_late

# TABLE
set table [open $out_dir/clock_skew_$corner.txt w]
puts $table "clock skew of marfa_cpr, mode func, corner $corner"
puts $table "top netlist $top_netlist, parasitics $top_spef"
puts $table "partition netlist $part_netlist, parasitics $part_spef, on $instances"
puts $table "constraints $::env(SKEW_SDC)"
puts $table "drivers $drivers, without parasitics $unannotated, with parasitics in part $partial"
puts $table "arrival of the rising edge from the clock port, midway between early and late (ps)"
puts $table ""
puts $table "partitions on core_clk: clock pin, then the flops and SRAM clock pins, and the mean less the pin"
puts $table [format "%-9s %8s %9s %8s %8s %8s %8s %8s" instance pin registers min max mean spread inside]
dict for {instance row} $partitions {
  dict with row {
    puts $table [format "%-9s %8.1f %9d %8.1f %8.1f %8.1f %8.1f %8.1f" $instance $pin $count $min $max $mean $spread \
      [expr {$mean - $pin}]]
  }
}
puts $table ""
puts $table [format "skew between partitions, mean at the registers: %.1f ps (%s early, %s late)" \
  $register_skew $register_early $register_late]
puts $table [format "skew between partitions, clock pin: %.1f ps (%s early, %s late)" $pin_skew $pin_early $pin_late]
puts $table [format "limit: %.1f ps" $limit]
puts $table ""
puts $table [format "insertion window: release 1.0's partition %.1f ps from the clock pin to the mean, spread %.1f ps" \
  $reference $reference_spread]
puts $table [format "registers at most %.1f ps later and %.1f ps earlier, a wider spread counted on both sides" \
  $later $earlier]
puts $table [format "%-9s %8s %8s %8s %8s %8s %8s" instance inside shift spread wider later earlier]
dict for {instance row} $window {
  dict with row {
    puts $table [format "%-9s %8.1f %+8.1f %8.1f %8.1f %+8.1f %+8.1f" $instance $inside $shift \
      [dict get $partitions $instance spread] $wider $late $early]
  }
}
puts $table ""
puts $table "port registers and the spine's units (the spine's on core_clk, the slave on hclk)"
puts $table [format "%-18s %9s %8s %8s %8s %8s %9s" group registers min max mean spread "from mean"]
set tops {}
foreach group $top_groups {
  set row [figures [dict get $groups $group]]
  dict set tops $group $row
  dict with row {
    puts $table [format "%-18s %9d %8.1f %8.1f %8.1f %8.1f %9.1f" $group $count $min $max $mean $spread $off]
  }
}
close $table

# VERDICT
set summary [format "partitions %.1f ps on the mean at their registers (%s to %s), %.1f ps at their clock pins, limit %.1f ps" \
  $register_skew $register_early $register_late $pin_skew $limit]
append summary [format "; spread input bank %.1f ps, output bank %.1f ps, AHB slave %.1f ps" \
  [dict get $tops input_bank spread] [dict get $tops output_bank spread] [dict get $tops u_ahb_slave spread]]
set status 0
if {$register_skew > $limit || $pin_skew > $limit} {
  puts "FAIL clock skew $corner: $summary; over the limit"
  set status 1
} else {
  puts "PASS clock skew $corner: $summary"
}

lassign $latest late_instance late
lassign $earliest early_instance early
set spreads [lmap {instance row} $partitions { dict get $row spread }]
set summary [format "mean %.1f to %.1f ps from the clock pin against %.1f ps, spread up to %.1f ps against %.1f ps" \
  [tcl::mathfunc::min {*}[lmap {instance row} $window { dict get $row inside }]] \
  [tcl::mathfunc::max {*}[lmap {instance row} $window { dict get $row inside }]] $reference \
  [tcl::mathfunc::max {*}$spreads] $reference_spread]
append summary [format "; later by %+.1f ps (%s, limit %.1f ps), earlier by %+.1f ps (%s, limit %.1f ps)" \
  $late $late_instance $later $early $early_instance $earlier]
if {$late > $later || $early > $earlier} {
  puts "FAIL insertion window $corner: $summary; outside the window"
  set status 1
} else {
  puts "PASS insertion window $corner: $summary"
}
exit $status

} message]} {
  fail "stopped: $message"
}
