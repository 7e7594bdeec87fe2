# CLOCKS
# The tester shifts both clock ports at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# MODE
# Shift mode: scan flops take their scan inputs and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] marfa_cpr.common.sdc]

# SCAN
set_input_delay {*}$core_outside -max 3000 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 3000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 3000 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 3000 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out
