# One mode and one corner a session, on the routed top with its extracted wires and the
# partitions' real timing views
set ::partition_real_views 1
set ::clock_tree_built 1
source flow/top/settings.tcl
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set sdc_file constraints/marfa_cpr.$mode.sdc
open_stage $build_dir/final.odb $corner
read_spef $build_dir/views/marfa_cpr_$corner.spef
read_constraints

proc fail {message} {
  puts "FAIL top paths $::mode $::corner: $message"
  exit 1
}

# Worst path of one group on one side: slack in ps, startpoint and endpoint
proc worst {side selection} {
  with_output_to_variable text {
    report_checks -path_delay $side {*}$selection -format end -digits 1 -group_path_count 1
  }
  set worst {}
  foreach {line end slack} [regexp -all -inline -line {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $text] {
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $end]
    }
  }
  return $worst
}

# PATH GROUPS
# The AHB-Lite ports, the held words between the two ends of the spine, the hclk registers
# (chain 5 in shift mode), the estimator's stages into F1 (the sum and its lock copy), F2
# (the loop filter products) and F3 (integrator, word and lock count), and the whole top
set hclk_registers [all_registers -clock hclk]
if {![llength $hclk_registers]} {
  fail "no register on hclk"
}
set estimator_f1 [get_pins -quiet {u_freq_estimator.phasor_sum_*/D u_freq_estimator.lock_sum_*/D}]
set estimator_f2 [get_pins -quiet {u_freq_estimator.*_product*/D}]
set estimator_f3 [get_pins -quiet {u_freq_estimator.integrator*/D u_freq_estimator.loop_word*/D
  u_freq_estimator.lock_count*/D u_freq_estimator.lock_hold*/D u_freq_estimator.lock_within*/D}]
foreach stage {estimator_f1 estimator_f2 estimator_f3} {
  if {![llength [set $stage]]} {
    fail "no register in group $stage"
  }
}
set groups [list \
  estimator_f1 [list -to $estimator_f1] \
  estimator_f2 [list -to $estimator_f2] \
  estimator_f3 [list -to $estimator_f3] \
  ahb_inputs [list -from [get_ports {ahb_* hclk}] -to $hclk_registers] \
  ahb_outputs [list -to [get_ports {ahb_*}]] \
  config_words [list -from [get_cells u_config_sender.held_*] -to [all_registers -clock core_clk]] \
  status_words [list -from [get_cells u_status_sender.held_*] -to $hclk_registers] \
  hclk_registers [list -to $hclk_registers] \
  top {}]
set rows 0
foreach {group selection} $groups {
  foreach side {max min} {
    set result [worst $side $selection]
    if {![llength $result]} {
      # The held words have no hold check, a false path whose reason the constraints give.
      if {$group in {config_words status_words} && $side eq "min"} {
        puts [format "PATH %-15s %-5s %-5s %-4s     none" $group $mode $corner $side]
        continue
      }
      fail "no $side path in group $group"
    }
    puts [format "PATH %-15s %-5s %-5s %-4s %8.1f ps  %s" $group $mode $corner $side {*}$result]
    incr rows
    if {[lindex $result 0] < 0} {
      lappend negative "$group $side"
    }
  }
}
if {[info exists negative]} {
  fail "negative slack in [join $negative {, }]"
}
puts "PASS top paths $mode $corner: $rows worst paths"
