source flow/partition/settings.tcl

# DESIGN AT THE TYPICAL CORNER
foreach lib $typical_libs {
  read_liberty $lib
}
read_db $build_dir/final.odb
read_sdc $sdc_file
read_spef $build_dir/views/${design}_typical.spef

# Standard-cell power of one activity file, in mW: the total without the Macro row.
# Pins that the file leaves out would take a default activity, so fewer than 95% annotated
# is an error.
proc cell_power {run vcd} {
  if {![file readable $vcd]} {
    error "$run: $vcd cannot be read"
  }
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  with_output_to_variable annotation { report_activity_annotation }
  if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]
      || ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    error "$run: no activity annotation read from $vcd"
  }
  set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
  if {$share < 95.0} {
    error "$run: only [format %.1f $share]% of the pins have activity from $vcd"
  }
  with_output_to_variable report { report_power }
  foreach group {Total Macro} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> watts($group)]
        || ![string is double -strict $watts($group)]} {
      error "$run: no $group line in the power report"
    }
  }
  set power [expr {1e3 * ($watts(Total) - $watts(Macro))}]
  puts [format "%s: %.3f mW of standard cells, %.1f%% of pins annotated" $run $power $share]
  return $power
}

# RATIO
set limit $::env(IDLE_LIMIT_PCT)
if {[catch {
  set idle [cell_power idle $::env(IDLE_ACTIVITY)]
  set load [cell_power workload $::env(LOAD_ACTIVITY)]
  if {$load <= 0.0} {
    error "workload power is $load mW"
  }
} message]} {
  puts "FAIL idle ratio: $message"
  exit 1
}
set ratio [expr {100.0 * $idle / $load}]
set verdict [expr {$ratio <= $limit ? "PASS" : "FAIL"}]
puts [format "%s idle ratio: %.1f%% (idle %.3f mW, workload %.3f mW of standard cells at typical), limit %g%%" \
        $verdict $ratio $idle $load $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
