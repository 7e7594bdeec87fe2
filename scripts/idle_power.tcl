source flow/$::env(POWER_LEVEL)/settings.tcl

# One part in one run a session, because the timer keeps the activity of an earlier file on
# every pin that a later one leaves out.
set run $::env(POWER_RUN)
set scope $::env(POWER_SCOPE)
set vcd [file join $::env(POWER_ACTIVITY) $scope.vcd]
set window_ns $::env(POWER_WINDOW_NS)

proc fail {message} {
  puts "FAIL idle ratio: $::run $::scope: $message"
  exit 1
}

# DESIGN AT THE TYPICAL CORNER
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_sdc $sdc_file
read_spef $build_dir/views/${design}_typical.spef

# FREE CLOCK NETWORKS
# The buffers and inverters that a clock port reaches without passing a clock gate, and
# the registers and gates at their ends. Hardened blocks end the walk.
proc free_network {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $port"
  }
  set tree {}
  set clocked {}
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        lappend tree $inst
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend clocked $inst
      }
    }
  }
  if {![llength $clocked]} {
    fail "nothing is clocked from $port"
  }
  return [list $tree $clocked]
}

# Each instance goes to the first group that takes it, in this order. What no group takes
# is the rest of the standard-cell power.
set group_order {}
proc add_group {name instances} {
  global group_order members taken
  lappend group_order $name
  set members($name) {}
  foreach inst $instances {
    set key [$inst getId]
    if {[info exists taken($key)]} continue
    set taken($key) $name
    lappend members($name) [sta::db_inst_to_sta $inst]
  }
}

proc named {instances patterns} {
  set found {}
  foreach inst $instances {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc gates {instances} {
  set found {}
  foreach inst $instances {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

if {$::env(POWER_LEVEL) eq "top"} {
  lassign [free_network core_clk] core_tree core_clocked
  lassign [free_network hclk] fabric_tree fabric_clocked
  add_group "core_clk trunk and taps" $core_tree
  add_group "bank valid flops" [named $core_clocked {g_bank*.bank_valid* g_bank*.sym_out_valid*}]
  add_group "clock gates" [gates $core_clocked]
  add_group "other free core_clk flops" $core_clocked
  add_group "hclk tree and flops" [concat $fabric_tree $fabric_clocked]
} else {
  lassign [free_network core_clk] core_tree core_clocked
  add_group "free branch buffers" $core_tree
  add_group "root and input gates" [gates $core_clocked]
  add_group "free branch flops" $core_clocked
}
foreach group $group_order {
  puts "$group: [llength $members($group)] cells"
}

# ACTIVITY
# A file that is missing, leaves more than 5% of the pins without activity, covers less
# than its window or ends without changes fails, since the power would then rest on default
# or clock activity. Pins on hardened blocks take no activity at this level and are left
# out of the share.
if {![file readable $vcd]} {
  fail "$vcd cannot be read"
}
if {![string is double -strict $window_ns] || $window_ns <= 0.0} {
  fail "no window length from the simulation log"
}
if {[catch {read_vcd -scope $scope $vcd} message]} {
  fail "$vcd was not read ($message)"
}

with_output_to_variable annotation { report_activity_annotation -report_unannotated }
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "no activity annotation"
}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)/[^/\s]+$} $line -> instance]} continue
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    incr unannotated -1
  }
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$share < 95.0} {
  fail "only [format %.1f $share]% of the pins have activity from $vcd"
}

# The end of the file gives its last time stamp and the changes after its initial values.
# The timer takes clock pins from the clocks, so a file without changes would still give
# clock power.
set file [open $vcd]
set head [read $file 4096]
seek $file [expr {max(0, [file size $vcd] - 65536)}]
set tail [read $file]
close $file
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)} $head -> count unit]} {
  fail "$vcd has no timescale"
}
set stamps [regexp -all -inline -line {^#(\d+)\s*$} $tail]
if {![llength $stamps]} {
  fail "$vcd ends without a time stamp"
}
set span [expr {[lindex $stamps end] * $count * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
if {$span < 0.99 * $window_ns} {
  fail "$vcd covers [format %.1f $span] ns of a [format %.1f $window_ns] ns window"
}
set values [lindex [regexp -all -inline -indices -line {^\$end\s*$} $tail] end 1]
if {$values ne ""} {
  set tail [string range $tail $values end]
}
if {![regexp -line {^[01xzXZbBrR]} $tail]} {
  fail "nothing toggles at the end of $vcd"
}

# POWER
# Standard-cell power is the total without the Macro row.
with_output_to_variable report { report_power -digits 6 }
foreach row {Total Macro} {
  if {![regexp -line "^$row\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+(\\S+)" $report -> leaks($row) watts($row)]
      || ![string is double -strict $watts($row)] || ![string is double -strict $leaks($row)]} {
    fail "no $row line in the power report"
  }
}
set cells [expr {1e3 * ($watts(Total) - $watts(Macro))}]
set rest [expr {$cells - 1e3 * ($leaks(Total) - $leaks(Macro))}]
set rest_leakage [expr {1e3 * ($leaks(Total) - $leaks(Macro))}]

set table [open $::env(POWER_TABLE) w]
foreach group $group_order {
  set dynamic 0.0
  set leakage 0.0
  foreach inst $members($group) {
    lassign [sta::instance_power $inst [sta::cmd_corner]] internal switching leaking
    set dynamic [expr {$dynamic + 1e3 * ($internal + $switching)}]
    set leakage [expr {$leakage + 1e3 * $leaking}]
  }
  set rest [expr {$rest - $dynamic}]
  set rest_leakage [expr {$rest_leakage - $leakage}]
  puts $table [format "%s\t%s\t%s\t%.5f\t%.5f" $run $scope $group $dynamic $leakage]
}
puts $table [format "%s\t%s\t%s\t%.5f\t%.5f" $run $scope "the rest" $rest $rest_leakage]
puts $table [format "%s\t%s\ttotal\t%.5f\t" $run $scope $cells]
close $table
puts [format "power of %s %s: %.3f mW of standard cells, %.1f%% of pins annotated" $run $scope $cells $share]
