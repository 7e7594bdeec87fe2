# LIBRARIES
# The kit's libraries of one corner (SS, TT or FF), five groups in each of the three flavours
proc kit_libraries {tag} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libs $::platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
  }
  return $libs
}

# STAGE DATABASE
# Opens the database of an earlier stage with the views and constraints that timing needs,
# at one corner or several. Behind the tree (::clock_tree_built) clocks are propagated and
# clock wires are estimated on their own layer. Each level reads its constraints with its
# own read_constraints. The hook scripts in open_hooks are read with the database, and the
# procedures in open_steps run last.
proc open_stage {odb {corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_db $odb
  if {[info exists ::env(TOOL_HOOKS)]} {
    foreach hook $::open_hooks {
      source $::env(TOOL_HOOKS)/$hook.tcl
    }
  }
  read_constraints
  source $::rc_file
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
  }
  foreach step $::open_steps {
    $step
  }
}

# SYNTHESIZED NETLIST
# The netlist over the kit and the given abstracts, timed at the slow corner
proc read_netlist {lefs} {
  read_lef $::tech_lef
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_verilog $::build_dir/synth.v
  link_design -hier $::design
  read_sdc $::sdc_file
  source $::rc_file
}

# POWER GRID
# M1 and M2 rails under the rows, M5 straps down to them and M6 straps above, then the
# upper straps as pairs of layer and options. The vias above M6 are left to the caller.
proc core_grid {pin_layer {upper_straps {}}} {
  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer
  add_pdn_stripe -grid core -layer M1 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $::rail_width -followpins
  add_pdn_stripe -grid core -layer M5 {*}$::m5_strap
  add_pdn_stripe -grid core -layer M6 {*}$::m6_strap
  foreach {layer strap} $upper_straps {
    add_pdn_stripe -grid core -layer $layer {*}$strap
  }
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
}

# SCAN SWAP
# Each DFFHQNx<n> outside the synchronizers becomes SDFHx<n> of the same flavour, whose
# D, CLK and QN match; SE goes to scan_en and SI stays open until the chains are stitched.
# The twin takes the flop's place in its placement region, if it has one.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set kept 0
  set refused {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    set module [[$inst getModule] getName]
    set synchronizer 0
    foreach pattern $::scan_exclude_modules {
      if {[string match $pattern* $module]} {
        set synchronizer 1
      }
    }
    if {$synchronizer} {
      incr kept
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
      lappend refused "[$inst getName] ($master_name)"
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
    $inst rename ${name}_unscanned
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach pin {CLK D QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    odb::dbInst_destroy $inst
    incr swapped
  }
  if {[llength $refused]} {
    error "flops without a scan twin: [join [lrange $refused 0 19] {, }]"
  }
  global_connect
  puts "scan swap: $swapped flops swapped, $kept synchronizer flops kept"
}

# SCAN CHAINS
# Flops are given as lists of instance, x and y in um. The order snakes east and west
# through an even number of strips about strip_height tall, north to south.
proc serpentine {flops strip_height} {
  set flops [lsort -real -decreasing -index 2 $flops]
  set span [expr {[lindex $flops 0 2] - [lindex $flops end 2]}]
  set strips [expr {max(2, 2 * round($span / $strip_height / 2))}]
  set size [expr {int(ceil([llength $flops] / double($strips)))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    lappend order {*}[lsort -real [expr {$strip % 2 ? "-decreasing" : "-increasing"}] -index 1 $part]
  }
  lmap flop $order { lindex $flop 0 }
}

proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Links the flops in order from scan_in[index] to scan_out[index]. The RTL ties scan_out
# low; the tie and its buffers go once the chain end drives the port.
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [scan_output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $net
  set loose [list $old_net]
  while {[llength $loose]} {
    set loose_net [lindex $loose 0]
    set loose [lrange $loose 1 end]
    if {[llength [$loose_net getBTerms]]} continue
    set loads [lmap iterm [$loose_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads]} continue
    foreach iterm [$loose_net getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend loose [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $loose_net
  }
  puts "scan chain $index: [llength $flops] flops"
}

# CHECKS
proc check_constrained {} {
  with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
  if {[string trim $unconstrained] ne ""} {
    error "unconstrained endpoints:\n$unconstrained"
  }
}

proc check_supply_pins {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# CLOCK TREE
# The tree builder with the clock buffer at every level and the options of the tree hook.
# Further options, such as the nets to build on, are passed on.
proc build_clock_tree {args} {
  global tree_tool_options
  set_wire_rc -clock -layer $::clock_wire_layer
  set tree_tool_options {}
  if {[info exists ::env(TOOL_HOOKS)]} {
    uplevel #0 [list source $::env(TOOL_HOOKS)/tree_options.tcl]
  }
  clock_tree_synthesis {*}$args -root_buf $::clock_buffer -buf_list $::clock_buffer \
    -sink_clustering_buffer $::clock_buffer {*}$tree_tool_options
  set ::clock_tree_built 1
}

# REPAIR AND LEGALIZE
# Hold repair, with the cells of hold_cells allowed for it alone
proc repair_hold {} {
  if {[llength $::hold_cells]} {
    unset_dont_use [get_lib_cells $::hold_cells]
  }
  repair_timing -hold -hold_margin $::hold_margin
  if {[llength $::hold_cells]} {
    set_dont_use $::hold_cells
  }
}

proc legalize {} {
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  check_placement -verbose
}

# ROUTING
# Signals from the lowest layer of signal_layers up to top_routing_layer, with the
# router's violations written to NAME.drc.rpt
proc route_details {name} {
  detailed_route -bottom_routing_layer [lindex [split $::signal_layers -] 0] -top_routing_layer $::top_routing_layer \
    -output_drc $::build_dir/$name.drc.rpt -verbose 1
}

# Parasitics of the routed wires, written to NAME.spef and read back, with the
# constraints read again on them
proc extract_timing {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/$name.spef
  read_spef $::build_dir/$name.spef
  read_constraints
}

# TIMING REPORTS
proc report_corners {} {
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
  }
}

proc report_slack_summary {} {
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
}

# The five worst setup paths, with fanout, load and slew at every pin
proc report_paths {name} {
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 \
    > $::build_dir/$name.paths.txt
}

# SAVE
# Database, DEF and netlist of a placed stage
proc write_placed {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

# HAND-OFF VIEWS
# Parasitics and timing model of one corner, and at the slow corner the abstract, netlist
# and constraints. The constraints are read again on the extracted wires, so that the port
# delays count from the mean arrival of the routed tree, as sign-off counts them. They are
# read as written, without the flow's own budgets of read_constraints. The abstract blocks
# every layer that the level routes on over the whole outline.
proc write_views {corner} {
  set views $::build_dir/views
  set name $::design
  file mkdir $views
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $views/${name}_$corner.spef
  read_spef $views/${name}_$corner.spef
  read_sdc $::sdc_file
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef
    write_verilog -remove_cells $::fill_cells $views/$name.v
    file copy -force $::build_dir/final.sdc $views/$name.sdc
  }
}
