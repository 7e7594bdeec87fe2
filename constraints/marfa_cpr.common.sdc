# BOUNDARY
# The top's timing views are written without drivers (views_without_drivers), since the
# driver of a clock port would count into every arc of the model.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAMs are seen only when the partitions are timed flat. They have a typical view
# only, so their own arcs get twice the margin of the cells.
if {[llength [get_lib_cells -quiet */fakeregfile_64x64]]} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}

# CLOCK CROSSINGS
# Configuration and status cross between hclk and core_clk as held words behind a
# synchronized request and acknowledge. The bound keeps each word within one core
# period of its request, and hold has no meaning between the unrelated clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Same reason as above.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Same reason as above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# symbols in, from the adjacent equalizer
set_input_delay {*}$core_outside -max 380 [get_ports {sym_in_valid_* sym_in_data_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {sym_in_valid_* sym_in_data_*}]

# symbols out, to the demapper past the south end of the spine
set_output_delay {*}$core_outside -max 420 [get_ports {sym_out_valid_* sym_out_data_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {sym_out_valid_* sym_out_data_*}]

# AHB-Lite, half of the fabric period each way
set_input_delay {*}$fabric_outside -max 1000 [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*]
  ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*]
  ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# CORE RESET
# core_rst_n is asserted asynchronously and released through the reset synchronizer.
# Its path to the synchronizer is bounded to one core period instead of timed.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports core_rst_n]
# Same reason as above.
set_false_path -hold -from [get_ports core_rst_n]

# SCAN PORT GROUPS
# Chain 5 holds the hclk flops, the other chains core_clk flops.
set fabric_scan_in [get_ports {scan_in[5]}]
set fabric_scan_out [get_ports {scan_out[5]}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 70} {incr bit} {
  if {$bit == 5} continue
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
