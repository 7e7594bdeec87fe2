set step $::env(FLAT_STEP)
set out_dir $::env(FLAT_DIR)
file mkdir $out_dir

# TOP NETLIST AND WIRES FROM A DATABASE
# Until the top is routed to the end, its netlist and parasitics come from its latest
# stage: extracted where the detailed routes exist, else estimated.
if {$step eq "top"} {
  source flow/top/settings.tcl
  set ::clock_tree_built 1
  set odb $::env(FLAT_TOP_ODB)
  set stage [file rootname [file tail $odb]]
  open_stage $odb slow
  if {$stage in {route_detail eco}} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out_dir/top_$stage.spef
  } elseif {$stage eq "route_global"} {
    estimate_parasitics -global_routing -spef_file $out_dir/top_$stage.spef
  } else {
    estimate_parasitics -placement -spef_file $out_dir/top_$stage.spef
  }
  write_verilog -remove_cells [list $tap_cell] $out_dir/top_$stage.v
  exit
}

# SESSION
# One mode and one corner a session. With several corners loaded, derived clock
# latencies mix the corners.
source flow/partition/settings.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag "$mode $corner"
set instances {u_sc0 u_sc1 u_sc2 u_sc3 u_sc4 u_sc5 u_sc6 u_sc7}

proc fail {message} {
  puts "FAIL $::step timing $::tag: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  return $path
}

# PORT GROUPS OF THE PARTITION
# The valid bits stand apart from their data, since each also enables a clock gate.
set groups {
  sym_in_valid  {sym_in_valid}
  sym_in_data   {sym_in_data[*]}
  sym_out_valid {sym_out_valid}
  sym_out_data  {sym_out_data[*]}
  freq_word     {freq_word[*]}
  phasor        {phasor_valid phasor_re[*] phasor_im[*]}
  cfg           {cfg_*}
  status        {status_*}
  reset         {core_srst_n}
  scan_in       {scan_in[*]}
  scan_out      {scan_out[*]}
}

# Worst path through one pin or port on one side: a dict of slack, startpoint, endpoint
# and the external delay of a port, empty where no path passes.
proc worst_path {object side} {
  with_output_to_variable text {
    report_checks -through $object -path_delay $side -format full -digits 2
  }
  if {![regexp {(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return {}
  }
  set path [dict create slack $slack]
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  dict set path from $start
  dict set path to $end
  if {[regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+(?:[\^v]\s+)?(input|output) external delay} $text -> delay kind]} {
    # An output delay is listed with its sign turned.
    dict set path delay [expr {$kind eq "output" ? 0.0 - $delay : $delay}]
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

if {[catch {

# LIBRARIES
foreach lib [set ${corner}_libs] {
  read_liberty [need_file $lib]
}

set part_netlist [need_file $::env(FLAT_PART_NETLIST)]
set part_spef [need_file $::env(FLAT_PART_SPEF)]
set ::clock_tree_built 1

# PARTITION ALONE
# Slack and budget of every port in the partition's own constraints, for the
# comparison with flat timing.
if {$step eq "partition"} {
  read_verilog $part_netlist
  link_design cpr_subcarrier
  read_spef $part_spef
  read_sdc [need_file [expr {[info exists ::env(FLAT_PART_SDC)] ? $::env(FLAT_PART_SDC) : "constraints/cpr_subcarrier.$mode.sdc"}]]
  set_propagated_clock [all_clocks]
  set stream [open $out_dir/partition_${mode}_$corner.txt w]
  puts $stream "# group port setup_slack max_delay hold_slack min_delay"
  dict for {group patterns} $groups {
    set ports [get_ports $patterns]
    if {![llength $ports]} {
      fail "no port of group $group"
    }
    set timed 0
    foreach port $ports {
      set late [worst_path $port max]
      set early [worst_path $port min]
      if {![dict exists $late delay] || ![dict exists $early delay]} continue
      puts $stream [format "%s %s %.2f %.2f %.2f %.2f" $group [get_full_name $port] \
        [dict get $late slack] [dict get $late delay] [dict get $early slack] [dict get $early delay]]
      incr timed
    }
    if {!$timed} {
      fail "no timed port in group $group"
    }
  }
  close $stream
  set setup [report_number {report_worst_slack -max -digits 2} {worst slack max (-?[\d.]+)}]
  set hold [report_number {report_worst_slack -min -digits 2} {worst slack min (-?[\d.]+)}]
  puts "PASS partition timing $tag: setup WNS $setup ps, hold WNS $hold ps, ports written"
  exit 0
}

# FLAT DESIGN
read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
read_verilog $part_netlist
link_design marfa_cpr
set drivers [report_number {report_parasitic_annotation} {Found (\d+) unannotated}]
read_spef [need_file $::env(FLAT_TOP_SPEF)]
foreach instance $instances {
  read_spef -path $instance $part_spef
}
# Drivers without a load stay unannotated. A net that is annotated only in part has lost
# one level's wires, as where a file does not match its netlist.
set unannotated [report_number {report_parasitic_annotation} {Found (\d+) unannotated}]
set partial [report_number {report_parasitic_annotation} {Found (\d+) partially}]

# The top's port budgets count from the mean clock arrival of the top's own registers,
# as in the top's own timing, where the partitions are macros and stay out of the mean.
# all_registers is narrowed to the top while its constraints are read.
rename all_registers all_registers_of_both_levels
proc all_registers {args} {
  lmap object [all_registers_of_both_levels {*}$args] {
    if {[string match u_sc?/* [get_full_name $object]]} continue
    set object
  }
}
read_sdc [need_file $::env(FLAT_SDC)]
rename all_registers {}
rename all_registers_of_both_levels all_registers
set_propagated_clock [all_clocks]

# OVERALL
set setup_wns [report_number {report_worst_slack -max -digits 2} {worst slack max (-?[\d.]+)}]
set hold_wns [report_number {report_worst_slack -min -digits 2} {worst slack min (-?[\d.]+)}]
set setup_tns [report_number {report_tns -max -digits 2} {tns max (-?[\d.]+)}]
set hold_tns [report_number {report_tns -min -digits 2} {tns min (-?[\d.]+)}]

# PARTITION ALONE
set alone {}
set alone_groups {}
set stream [open [need_file $::env(FLAT_PARTITION_PORTS)]]
foreach line [split [read $stream] \n] {
  if {[llength $line] != 6 || [string match #* $line]} continue
  lassign $line group port setup max_delay hold min_delay
  dict set alone $port [dict create setup $setup max_delay $max_delay hold $hold min_delay $min_delay]
  dict lappend alone_groups $group [list $setup $max_delay $hold $min_delay]
}
close $stream
if {![dict size $alone]} {
  fail "no ports in $::env(FLAT_PARTITION_PORTS)"
}

# PORT GROUPS BY PLACEMENT
# The outside delay of a pin is the budget at which the partition alone would see the
# slack that the pin has here: the budget plus the slack alone minus the slack here on
# the late side, and the same with the signs turned on the early side.
set missing {}
set results {}
dict for {group patterns} $groups {
  foreach instance $instances {
    set pins [get_pins [lmap pattern $patterns { string cat $instance/ $pattern }]]
    set worst [dict create setup {} hold {} outside_max {} outside_min {} budget_late {} budget_early {}]
    foreach pin $pins {
      set port [string range [get_full_name $pin] [string length $instance/] end]
      foreach side {max min} key {setup hold} {
        set path [worst_path $pin $side]
        if {![dict size $path]} continue
        set slack [dict get $path slack]
        set before [dict get $worst $key]
        if {$before eq "" || $slack < [dict get $before slack]} {
          dict set worst $key [dict create slack $slack from [dict get $path from] to [dict get $path to] pin $port]
        }
        if {![dict exists $alone $port]} continue
        set own [dict get $alone $port]
        if {$side eq "max"} {
          set outside [expr {[dict get $own max_delay] + [dict get $own setup] - $slack}]
          set before [dict get $worst outside_max]
          if {$before eq "" || $outside > [lindex $before 0]} {
            dict set worst outside_max [list $outside $port]
          }
          set margin [expr {[dict get $own max_delay] - $outside}]
          set key budget_late
        } else {
          set outside [expr {[dict get $own min_delay] + $slack - [dict get $own hold]}]
          set before [dict get $worst outside_min]
          if {$before eq "" || $outside < [lindex $before 0]} {
            dict set worst outside_min [list $outside $port]
          }
          set margin [expr {$outside - [dict get $own min_delay]}]
          set key budget_early
        }
        set before [dict get $worst $key]
        if {$before eq "" || $margin < [lindex $before 0]} {
          dict set worst $key [list $margin $port]
        }
      }
    }
    dict for {key value} $worst {
      if {$value eq ""} {
        lappend missing "$group $key $instance"
      }
    }
    dict set results $group $instance $worst
  }
}

# TABLE
set table [open $out_dir/flat_${mode}_$corner.txt w]
puts $table "flat timing of marfa_cpr, mode $mode, corner $corner"
puts $table "top netlist $::env(FLAT_TOP_NETLIST), parasitics $::env(FLAT_TOP_SPEF) ($::env(FLAT_TOP_WIRES))"
puts $table "partition netlist $part_netlist, parasitics $part_spef, on $instances"
puts $table "constraints $::env(FLAT_SDC)"
puts $table "drivers $drivers, without parasitics $unannotated, with parasitics in part $partial"
puts $table ""
puts $table [format "setup WNS %.2f ps TNS %.2f ps" $setup_wns $setup_tns]
puts $table [format "hold WNS %.2f ps TNS %.2f ps" $hold_wns $hold_tns]
set heading [format "%-13s %s" group [join [lmap instance $instances { format %8s $instance }] " "]]
foreach {key title} {
  setup "worst setup slack (ps)"
  hold "worst hold slack (ps)"
  outside_max "outside delay, late side: the input or output delay at which the partition alone has this slack (ps)"
  outside_min "outside delay, early side: the same for hold (ps)"
  budget_late "budget slack, late side: the partition's maximum budget less the outside delay (ps)"
  budget_early "budget slack, early side: the outside delay less the partition's minimum budget (ps)"
} {
  puts $table ""
  puts $table $title
  puts $table $heading
  dict for {group by_instance} $results {
    set cells {}
    dict for {instance worst} $by_instance {
      set value [dict get $worst $key]
      if {$value eq ""} {
        lappend cells [format %8s none]
      } elseif {$key in {setup hold}} {
        lappend cells [format %8.1f [dict get $value slack]]
      } else {
        lappend cells [format %8.1f [lindex $value 0]]
      }
    }
    puts $table [format "%-13s %s" $group [join $cells " "]]
  }
}

# PARTITION ALONE BY GROUP
puts $table ""
puts $table "partition alone in its own constraints (ps)"
puts $table [format "%-13s %9s %9s %9s %9s" group max_delay setup min_delay hold]
dict for {group rows} $alone_groups {
  set setup [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
  set hold [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 2 }]]
  set max_delays [lsort -unique -real [lmap row $rows { lindex $row 1 }]]
  set min_delays [lsort -unique -real [lmap row $rows { lindex $row 3 }]]
  puts $table [format "%-13s %9s %9.1f %9s %9.1f" $group [join $max_delays /] $setup [join $min_delays /] $hold]
}

# WORST OUTSIDE DELAYS
puts $table ""
puts $table "worst outside delay over the placements (ps)"
dict for {group by_instance} $results {
  foreach key {outside_max outside_min} worse {> <} {
    set worst {}
    dict for {instance values} $by_instance {
      set value [dict get $values $key]
      if {$value ne "" && ($worst eq "" || [::tcl::mathop::$worse [lindex $value 0] [lindex $worst 0]])} {
        set worst [list {*}$value $instance]
      }
    }
    if {$worst eq ""} continue
    lassign $worst outside port instance
    set side [expr {$key eq "outside_max" ? "late" : "early"}]
    puts $table [format "%-13s %-5s %8.1f %s/%s" $group $side $outside $instance $port]
  }
}

# BINDING PATHS
# The worst paths of the design and of each group over the eight placements, the
# groups' listed here, and all reported in full beside the table.
puts $table ""
puts $table "binding paths"
set paths_file $out_dir/flat_${mode}_$corner.paths.txt
report_checks -path_delay max -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $paths_file
report_checks -path_delay min -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 >> $paths_file
dict for {group by_instance} $results {
  foreach key {setup hold} side {max min} {
    set binding {}
    dict for {instance worst} $by_instance {
      set value [dict get $worst $key]
      if {$value ne "" && ($binding eq "" || [dict get $value slack] < [dict get $binding slack])} {
        set binding [dict replace $value instance $instance]
      }
    }
    if {$binding eq ""} continue
    dict with binding {
      puts $table [format "%-13s %-5s %8.1f %s/%s: %s -> %s" $group $key $slack $instance $pin $from $to]
      report_checks -through [get_pins $instance/$pin] -path_delay $side -format full_clock_expanded \
        -fields {capacitance slew fanout} -digits 1 >> $paths_file
    }
  }
}
close $table

# VERDICT
set summary "setup WNS $setup_wns ps, hold WNS $hold_wns ps, top wires $::env(FLAT_TOP_WIRES)"
set faults {}
if {$setup_wns < 0 || $hold_wns < 0} {
  lappend faults "negative slack"
}
if {[llength $missing]} {
  lappend faults "no path for [join $missing {, }]"
}
set overruns {}
dict for {group by_instance} $results {
  dict for {instance values} $by_instance {
    foreach key {budget_late budget_early} {
      set value [dict get $values $key]
      if {$value ne "" && [lindex $value 0] < 0} {
        lappend overruns [format "%s %s/%s %.1f ps" [expr {$key eq "budget_late" ? "late" : "early"}] \
          $instance [lindex $value 1] [lindex $value 0]]
      }
    }
  }
}
if {[llength $overruns]} {
  lappend faults "[llength $overruns] partition budget overruns, such as [join [lrange $overruns 0 2] {, }]"
}
if {$partial > 0 || $unannotated > 0.01 * $drivers} {
  lappend faults "$unannotated of $drivers drivers without parasitics and $partial with them in part"
}
if {[llength $faults]} {
  fail "$summary; [join $faults {; }]"
}
puts "PASS flat timing $tag: $summary"

} message]} {
  fail "stopped: $message"
}
