source flow/top/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/eco_drive.odb {slow fast}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKS
# An input port that drives nothing, such as ahb_htrans[0] which the slave never reads,
# is listed as an endpoint of its own once its delay has a reference pin. Those are left out.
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
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc $build_dir/final.sdc

# TIMING
extract_timing final
report_corners
set path [find_timing_paths -path_delay max -scenes slow -to [get_ports {sym_out_valid_* sym_out_data_*}]]
puts [format "output budget from the core_clk port: worst slack %.1f at %s" [get_property $path slack] \
  [get_full_name [get_property $path endpoint]]]
report_clock_skew
report_clock_latency
report_slack_summary
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/final.paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  >> $build_dir/final.paths.txt
