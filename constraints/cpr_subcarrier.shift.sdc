# CLOCKS
# The tester shifts at 100 MHz through the clock port.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Shift mode: scan flops take their scan inputs and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] cpr_subcarrier.common.sdc]

# SCAN
set_input_delay {*}$outside -max 3360 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3525 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
