source flow/lossflag/settings.tcl
set ::clock_tree_built 1

# OPEN
# The spliced DEF is read as the stages of the top open their databases.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $partition_lef]] {
  read_lef $lef
}
read_def $build_dir/route.def
foreach hook $open_hooks {
  source $::env(TOOL_HOOKS)/$hook.tcl
}
read_constraints
source $rc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
foreach step $open_steps {
  $step
}

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set endpoints [lmap line [lrange [split [string trim $unconstrained] \n] 1 end] {
  set name [string trim $line]
  set port [[ord::get_db_block] findBTerm $name]
  if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} continue
  set name
}]
if {[llength $endpoints]} {
  error "unconstrained endpoints: $endpoints"
}

# SAVE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc $build_dir/final.sdc

# TIMING
extract_timing final
report_corners
report_clock_skew
report_slack_summary
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/final.paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  >> $build_dir/final.paths.txt

# CHANGED PATHS
# The read data outputs and the new registers' paths, in both directions, at both corners
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set new_flops [get_cells {spare_4_SDFHx1_0 spare_10_SDFHx1_0}]
foreach {what group} [list "read data outputs" [list -to $ahb_outputs] \
    "into the new flops" [list -to $new_flops] "from the new flops" [list -from $new_flops]] {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -scenes $corner {*}$group] 0]
      puts [format "%s, %s at %s: worst slack %.1f ps at %s" $what $delay $corner \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
