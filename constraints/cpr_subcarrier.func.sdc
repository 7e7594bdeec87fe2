# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode: every scan multiplexer and clock gate test enable is held off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cpr_subcarrier.common.sdc]

# SCAN
# The chains are only used in shift mode, but their ports keep the functional budget
# here so that no endpoint of this mode is left unconstrained.
set_input_delay {*}$outside -max 455 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 615 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
