source flow/top/settings.tcl
open_stage $build_dir/scan_swap.odb
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_paths place_global

# SAVE
write_db $build_dir/place_global.odb
write_def $build_dir/place_global.def
