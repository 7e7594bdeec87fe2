source flow/partition/settings.tcl
open_stage $build_dir/pdn.odb

# SWAP
swap_scan_flops

# TIMING
report_worst_slack -max
report_tns

# SAVE
write_db $build_dir/scan_swap.odb
