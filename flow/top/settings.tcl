source flow/common.tcl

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
# Libraries by corner, each ending with the partition's timing view of that corner. The
# flow times the partitions at SS and FF by their budget views, whose pins ask for exactly
# the partition's budgets, so that repair keeps the top inside them. The hand-off views
# set partition_real_views and take the real ones, as sign-off does.
set partition_lef $partition_dir/views/$partition.lef
foreach {corner tag} {slow SS typical TT fast FF} {
  set view $partition_dir/views/${partition}_$corner
  if {$corner ne "typical" && ![info exists ::partition_real_views]} {
    append view _budget
  }
  set ${corner}_libs [concat [kit_libraries $tag] [list $view.lib]]
}
# Clock inverters stay out of data paths, where the floorplan check cannot follow a scan chain through them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* CKINV*}
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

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
set bank_reach 10.0           ;# repair buffers this near a bank region join it
# Units held in regions of the spine, found by the instance names that synthesis keeps
set north_units {u_ahb_slave u_config_sender u_status_receiver}
set middle_units {u_freq_estimator u_config_receiver u_status_sender u_reset_ctrl}
set unit_density 0.5           ;# cell area over region area
set trunk_corridor 9.0         ;# middle of the spine kept for the clock hub and trunk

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
set bus_layers M6-M7          ;# symbol buses, M7 over the partitions and M6 in the channels

# CLOCK TREE
set clock_buffer BUFx12f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_max_skew 25
set clock_leaf_fanout 64                  ;# registers on a leaf buffer of the tree
set clock_delay_cell BUFx4_ASAP7_75t_R   ;# pads the taps that come early
set bank_offset 25                        ;# output bank behind the input bank, ps
set clock_balance_step 12                 ;# a pin within this many ps of its aim is balanced
set trunk_offset 3.0                      ;# trunk buffers stand this far east of the row taps
# Behind the tree the scan flops may be sized and change flavour like any other cell.
set tree_dont_use_cells [concat [lsearch -all -inline -not -exact $dont_use_cells SDF*] SDFL*]
# Hold repair may also use the delay cells, which the *xp* pattern bars elsewhere.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set routing_adjustment 0.25   ;# capacity held back on every routing layer
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# TIMING
set rc_file $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set setup_margin 10           ;# room for the hold buffers and the routes to come
set hold_margin 5
set eco_setup_margin 2
set slew_margin 20            ;# percent of each slew limit kept in hand
set output_budget 420         ;# outside share of sym_out_*, counted from the core_clk port
set max_wire_length 150       ;# longest wire without a repeater, um

# The repair options are read with the database, and the bus layers are set once it is open.
set open_hooks {repair_options}
set open_steps {keep_bus_layers}

# Reads the constraints, which count every port from the mean clock arrival as sign-off
# does. The output bank is clocked from an early tap, outside the balancing of the
# partitions, and must meet its budget counted from the core_clk port, with its insertion
# delay and derates (design review S4). The flow times setup at sym_out_* that way.
proc read_constraints {} {
  read_sdc $::sdc_file
  set ports [get_ports {sym_out_valid_* sym_out_data_*}]
  set_output_delay -clock core_clk -max $::output_budget $ports
  set_output_delay {*}[at_mean_arrival core_clk] -min 0 $ports
}

# The symbol buses keep to bus_layers between two repeaters, where they cross the
# partitions. The wires at their ends turn in the bands and channels on any layer.
proc keep_bus_layers {} {
  if {![info exists ::env(TOOL_HOOKS)]} return
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match bus_repeater* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {[llength $loads] == 1 && [string match bus_repeater* [[lindex $loads 0] getName]]} {
      lappend nets [$net getName]
    }
  }
  set net_layers $::bus_layers
  set layer_nets [get_nets $nets]
  source $::env(TOOL_HOOKS)/net_layers.tcl
}

# Buffers that a repair puts in front of the bank registers, in their band, join their
# bank's placement region, so that they are placed beside it and not in the rows of the
# repeaters. Those further away, which cut a long wire, stay where the repair put them.
proc join_bank_regions {} {
  set added 1
  set joined 0
  while {$added} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      if {[string match bus_repeater* [$inst getName]]} continue
      set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set groups [lsort -unique [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set group [[$iterm getInst] getGroup]
        expr {$group eq "NULL" ? "" : [$group getName]}
      }]]
      if {[llength $groups] != 1 || ![string match *_bank_* [lindex $groups 0]]} continue
      set group [[ord::get_db_block] findGroup [lindex $groups 0]]
      set box [lindex [[$group getRegion] getBoundaries] 0]
      lassign [$inst getLocation] x y
      set reach [expr {round($::bank_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
      if {$x > [$box xMin] - $reach && $x < [$box xMax] + $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
        $group addInst $inst
        set added 1
        incr joined
      }
    }
  }
  puts "bank regions: $joined buffers joined"
}

# SCAN
# Chains 0 to 4 take the core_clk flops by location, chain 5 the hclk flops.
set scan_chain_limit 700
set scan_strip_height 8.0     ;# chains snake through strips about this tall
set scan_core_chains {0 1 2 3 4}
set scan_fabric_chain 5
set scan_exclude_modules {cpr_sync cpr_reset_sync}
