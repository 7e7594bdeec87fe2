# BOUNDARY
# The timing views of the partition are written without drivers (views_without_drivers),
# since the driver of the clock port would count into every arc of the model.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# Each output drives the top's wire to its first repeater or register, 1.7 to 29 fF in the
# routed top. The heaviest sizes the pin's buffer for setup, and the lightest gives the
# earliest edge for hold.
set_load -max 30 [all_outputs]
set_load -min 1.7 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The SRAM has a typical view only, so its own arcs get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# PORT BUDGETS
# Every port below is registered next to its pin, and one set serves all eight
# placements. The figures come from flat timing of both levels: the worst outside delay
# of each port group over the eight placements at SS, plus 30 ps, rounded up to 5 ps
# (doc/budgets.rst). The first budget gave every group 706 ps, 75% of the period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# symbols
set_input_delay {*}$outside -max 475 [get_ports sym_in_valid]
set_input_delay {*}$outside -max 585 [get_ports {sym_in_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sym_in_valid sym_in_data[*]}]
set_output_delay {*}$outside -max 765 [get_ports sym_out_valid]
set_output_delay {*}$outside -max 680 [get_ports {sym_out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {sym_out_valid sym_out_data[*]}]

# reset, frequency word and configuration
set_input_delay {*}$outside -max 410 [get_ports core_srst_n]
set_input_delay {*}$outside -max 510 [get_ports {freq_word[*]}]
set_input_delay {*}$outside -max 480 [get_ports {cfg_*}]
set_input_delay {*}$outside -min 0 [get_ports {core_srst_n freq_word[*] cfg_*}]

# phasor report and status
set_output_delay {*}$outside -max 525 [get_ports {phasor_valid phasor_re[*] phasor_im[*]}]
set_output_delay {*}$outside -max 295 [get_ports {status_*}]
set_output_delay {*}$outside -min 0 [get_ports {phasor_valid phasor_re[*] phasor_im[*] status_*}]
