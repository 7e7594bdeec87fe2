# CLOCKS
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# MODE
# Functional mode: every scan multiplexer and clock gate test enable is held off.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cpr_subcarrier.common.sdc]

# SCAN
# The scan ports carry no functional data and are timed in shift mode only.
set_false_path -from [get_ports {scan_in[*]}]
# Same reason as above, for the chain ends.
set_false_path -to [get_ports {scan_out[*]}]
