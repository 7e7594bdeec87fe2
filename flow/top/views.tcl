source flow/top/settings.tcl
# Port drivers stay out of the views: chip integration drives the pins itself, and a
# driver on a clock port would count into every arc of the model.
set ::views_without_drivers 1
set ::clock_tree_built 1
# One corner a session, since a model written with several corners loaded takes the slow
# clock-to-output at every corner. The partitions are timed by their own view of the
# same corner.
set corner $::env(VIEW_CORNER)
open_stage $build_dir/final.odb $corner
set views $build_dir/views
file mkdir $views

# PARASITICS
# The constraints are read again on the extracted wires, so that the port delays count
# from the mean arrival of the routed tree, as sign-off counts them.
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef
read_sdc $sdc_file

# TIMING MODEL
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# ABSTRACT, NETLIST AND CONSTRAINTS
# The abstract blocks every routing layer that the top uses over the whole outline, and
# keeps the supply pins on the upper straps for the bumps.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_verilog -remove_cells $fill_cells $views/$design.v
  file copy -force $build_dir/final.sdc $views/$design.sdc
}
