# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# MODE
# Functional mode: every scan multiplexer and clock gate test enable is held off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] marfa_cpr.common.sdc]

# SCAN
# The chains are only used in shift mode, but their ports keep a tenth of the period of
# their clock here so that no endpoint of this mode is left unconstrained. The chain ends
# of the far partitions need the rest of the period to reach the west edge.
set_input_delay {*}$core_outside -max 94 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 94 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 200 $fabric_scan_in
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_in
set_output_delay {*}$fabric_outside -max 200 $fabric_scan_out
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_out
