source flow/common.tcl

# DESIGN
set design cpr_subcarrier
set sdc_file constraints/cpr_subcarrier.func.sdc
set build_dir $::env(BUILD_DIR)

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeregfile_64x64.lef]
# Libraries by corner, each ending with the run-time copy of the SRAM's typical view
# without its power groups
foreach {corner tag} {slow SS typical TT fast FF} {
  set ${corner}_libs [concat [kit_libraries $tag] [list $build_dir/fakeregfile_64x64.lib]]
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# FLOORPLAN
set core_utilization 0.52     ;# cells with their scan twins, taps and SRAMs over the core
set core_size {}              ;# width and height in um, when fixed rather than sized by utilization
set aspect_ratio 1.5          ;# height over width
set core_margin 1.08
set sram_edge_offset 12.0     ;# die west edge to SRAM west edge
set sram_halo 2.0
set pin_layer M4
set pin_band_north 30.0       ;# symbol inputs
set pin_band_south 30.0       ;# symbol outputs
set pin_pitch_middle 0.576
set pin_order {sym_in_valid sym_in_data[*] core_clk core_srst_n freq_word[*] phasor_valid phasor_re[*]
               phasor_im[*] cfg_* status_* scan_en scan_in[*] scan_out[*] sym_out_valid sym_out_data[*]}

# POWER GRID
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set sram_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5}

# SCAN
set scan_chains 8
set scan_chain_limit 700
set scan_strip_height 8.0     ;# chains snake through strips about this tall
set scan_exclude_modules {cpr_sync cpr_reset_sync}

# PLACEMENT
set place_density 0.62
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set routing_adjustment 0.25   ;# capacity held back on every routing layer
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# CLOCK TREE
set root_gate_name u_activity.u_root_gate.u_icg
set root_gate_offset 2.0      ;# core edge to the root gate, in front of the clock pin
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 25
set clock_tree_options {}     ;# further options of the tree builder
set clock_leaf_slew {}        ;# slew aim at the register clock pins at SS; empty takes the libraries'
set clock_tree_timing 1       ;# 0 builds the tree without looking at the data paths
set input_gate_name u_input_gate.u_icg
set input_gate_delay_cell BUFx12f_ASAP7_75t_L
set input_gate_lag 20         ;# P0 registers behind the mean arrival, for the gate's enable check
set input_gate_trim_cells {}  ;# slower cells for the last delay buffer, least delay first
# Behind the tree the scan flops may be sized and change flavour like any other cell.
set tree_dont_use_cells [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]

# TIMING
set rc_file $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set setup_margin 10           ;# room for the hold buffers and the routes to come
set hold_margin 5             ;# kept inside the block for flat timing at the top
set eco_setup_margin 2        ;# for the rerouted wires
set final_start eco           ;# stage whose database the final stage fills
set hold_cells {}             ;# none set aside for hold repair alone
set open_hooks {}
set open_steps {}

proc read_constraints {} {
  read_sdc $::sdc_file
}

# RELEASE VARIANT
# A later release of the partition keeps these settings and overrides some of them in a
# file of its own, named by PART_VARIANT.
if {[info exists ::env(PART_VARIANT)]} {
  source flow/partition/$::env(PART_VARIANT).tcl
}
