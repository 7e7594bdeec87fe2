source flow/partition/settings.tcl

set vcd $::env(STAGE_VCD)
set scope $::env(STAGE_SCOPE)
set spef $::env(STAGE_SPEF)
set load_end_ns $::env(STAGE_LOAD_END_NS)

proc fail {message} {
  puts "FAIL stage power: $message"
  exit 1
}

# STAGE AT THE TYPICAL CORNER
# The constraints give the ports their drivers and loads and the clock its own wires for the
# estimate, as at every stage behind the tree.
set ::clock_tree_built 1
open_stage $::env(STAGE_ODB) typical
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# ACTIVITY
# The dump holds the whole top, and only the partition's scope is read. Every pin then
# takes its activity from the dump, clock pins and gated clocks too.
if {![file readable $vcd]} {
  fail "$vcd cannot be read"
}
if {![string is double -strict $load_end_ns]} {
  fail "no end of the workload in the simulation log"
}
if {[catch {read_vcd -scope $scope $vcd} message]} {
  fail "$vcd was not read ($message)"
}

with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
    || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  fail "no activity annotation"
}
set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
if {$share < 95.0} {
  fail "only [format %.1f $share]% of the pins have activity from $scope in $vcd"
}

# A dump that stops before the workload's last output would average over part of the run.
# Its last time stamp is sought from the end, in growing pieces up to 256 MB.
set file [open $vcd]
set head [read $file 4096]
set size [file size $vcd]
set stamps {}
for {set piece 65536} {![llength $stamps] && $piece <= 268435456} {set piece [expr {$piece * 8}]} {
  seek $file [expr {max(0, $size - $piece)}]
  set stamps [regexp -all -inline -line {^#(\d+)\s*$} [read $file]]
  if {$piece >= $size} break
}
close $file
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)} $head -> count unit]} {
  fail "$vcd has no timescale"
}
if {![llength $stamps]} {
  fail "$vcd has no time stamp in its last 256 MB"
}
set end_ns [expr {[lindex $stamps end] * $count * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
if {$end_ns < $load_end_ns} {
  fail "$vcd ends at [format %.1f $end_ns] ns, before the workload's last output at $load_end_ns ns"
}

# POWER
with_output_to_variable report { report_power -digits 6 }
puts $report
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> reported]
    || ![string is double -strict $reported]} {
  fail "no Total line in the power report"
}

# Per-instance table in W, in sign-off's columns
set table [open $::env(STAGE_TABLE) w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set listed 0.0
foreach inst [get_cells *] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set figures [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [concat [list $name [get_property $inst ref_name]] $figures] \t]
  set listed [expr {$listed + [lindex $figures 3]}]
}
close $table
if {abs($listed - $reported) > 1e-6 * $reported} {
  fail "the instances add up to [format %.6f [expr {1e3 * $listed}]] mW, the report to [format %.6f [expr {1e3 * $reported}]] mW"
}
puts [format "PASS stage power: %.3f mW on the workload at typical, %.1f%% of %d pins annotated, dump to %.1f ns" \
  [expr {1e3 * $reported}] $share [expr {$annotated + $unannotated}] $end_ns]
