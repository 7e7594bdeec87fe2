source flow/partition/settings.tcl
set ::clock_tree_built 1
open_stage $build_dir/eco.odb {slow fast}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKS
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
  error "unconstrained endpoints:\n$unconstrained"
}

# SAVE
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc $build_dir/final.sdc

# TIMING
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_sdc $sdc_file
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  > $build_dir/final.paths.txt
report_checks -path_delay min -group_path_count 10 -fields {fanout capacitance slew} -digits 1 \
  >> $build_dir/final.paths.txt
