# DESIGN
set design marfa_cpr
set partition cpr_subcarrier
set sdc_file constraints/marfa_cpr.func.sdc
set build_dir $::env(BUILD_DIR)
set partition_dir [file join [file dirname $build_dir] $partition]

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
  }
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set partition_lef $partition_dir/views/$partition.lef
set partition_lib $partition_dir/views/${partition}_slow.lib
lappend slow_libs $partition_lib

# FLOORPLAN
set spine_width 30.0
set channel_height 10.0
set band_height 12.0
set edge_margin 3.0
set core_margin 1.08
set partition_halo 0.54        ;# rows stop this far from each partition
set partition_y_grid 0.048     ;# M4 pitch, so that the partition pins meet the tracks
set pin_layer_ns M5            ;# north and south edges
set pin_layer_we M4            ;# west edge
set pin_pitch_ns 0.144         ;# three M5 tracks
set pin_pitch_we 0.096         ;# two M4 tracks
# West column north to south, then east column north to south
set west_column {u_sc0 u_sc1 u_sc2 u_sc3}
set east_column {u_sc4 u_sc5 u_sc6 u_sc7}
set bank_rows 20               ;# outer rows of each band that hold the bank registers
set bus_repeater_cell BUFx4_ASAP7_75t_R
set bus_repeater_rows 8        ;# rows of each band and channel that hold repeaters

# POWER GRID
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.256 -pitch 8.0 -offset 2.0}
set m8_strap {-width 1.6 -spacing 1.0 -pitch 8.0 -offset 2.0}
set m9_strap {-width 1.6 -spacing 1.0 -pitch 8.0 -offset 2.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# PLACEMENT
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# TIMING
set rc_file $platform/setRC.tcl

# Opens the database of an earlier stage with the views and constraints that timing needs.
proc open_stage {odb} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_db $odb
  read_sdc $::sdc_file
  source $::rc_file
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# SCAN
# Chains 0 to 4 take the core_clk flops by location, chain 5 the hclk flops.
set scan_chain_limit 700
set scan_strip_height 8.0     ;# chains snake through strips about this tall
set scan_core_chains {0 1 2 3 4}
set scan_fabric_chain 5
set scan_exclude_modules {cpr_sync cpr_reset_sync}
