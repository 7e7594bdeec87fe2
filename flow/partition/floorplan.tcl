source flow/partition/settings.tcl

# READ
read_netlist [concat $cell_lefs $macro_lefs]

# CORE SIZE
# Flops are counted as the scan flops that replace them after the floorplan.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tap_master [$db findMaster $tap_cell]
set tap_share [expr {[$tap_master getWidth] / double($dbu) / $tap_distance}]
set core_area [expr {($cell_area + $macro_area) / ($core_utilization - $tap_share)}]
set core_width [expr {$site_width * round(sqrt($core_area / $aspect_ratio) / $site_width)}]
set core_height [expr {$row_height * round($core_width * $aspect_ratio / $row_height)}]
if {[llength $core_size]} {
  lassign $core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAMS
# Stacked across mid-height, pins (west side in R0) towards the ports.
set macros [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $macros]
set stack_height 0.0
foreach inst $macros {
  set stack_height [expr {$stack_height + [[$inst getMaster] getHeight] / double($dbu)}]
}
set stack_height [expr {$stack_height + 2 * $sram_halo * ([llength $macros] - 1)}]
set y [expr {$die_height / 2 + $stack_height / 2}]
foreach inst $macros {
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set y [expr {$y - $height}]
  set x_snapped [expr {$core_margin + $site_width * round(($sram_edge_offset - $core_margin) / $site_width)}]
  set y_snapped [expr {$core_margin + $row_height * round(($y - $core_margin) / $row_height)}]
  place_macro -macro_name [$inst getName] -location [list $x_snapped $y_snapped] -orientation R0
  $inst setPlacementStatus FIRM
  set y [expr {$y - 2 * $sram_halo}]
}

# KEEP-OUTS
# A hard blockage over each SRAM and its halo keeps cells out from the first placement on;
# the rows are cut to the same outline below.
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ROWS AND TAPS
# The tap command also cuts the rows under each SRAM and its halo.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# PINS
# All pins on the west edge, north to south in the order of pin_order: symbol inputs in
# the north band, symbol outputs in the south band, the rest centred on mid-height.
set groups {north {} middle {} south {}}
foreach pattern $pin_order {
  set bits [lmap port [get_ports $pattern] { get_full_name $port }]
  set bits [lsort -decreasing -dictionary $bits]
  if {[string match sym_in_* $pattern]} {
    dict lappend groups north {*}$bits
  } elseif {[string match sym_out_* $pattern]} {
    dict lappend groups south {*}$bits
  } else {
    dict lappend groups middle {*}$bits
  }
}
set track_offset 0.012
set track_pitch 0.048
set pin_top [expr {$die_height - $core_margin}]
set north [dict get $groups north]
set north_step [expr {($pin_band_north - $core_margin) / [llength $north]}]
set middle [dict get $groups middle]
set middle_top [expr {$die_height / 2 + $pin_pitch_middle * ([llength $middle] - 1) / 2}]
set south [dict get $groups south]
set south_step [expr {($pin_band_south - $core_margin) / [llength $south]}]
set placed {}
foreach {names top step} [list $north $pin_top $north_step $middle $middle_top $pin_pitch_middle \
                               $south $pin_band_south $south_step] {
  set index 0
  foreach name $names {
    set y [expr {$top - $index * $step}]
    set y [expr {$track_offset + $track_pitch * floor(($y - $track_offset) / $track_pitch)}]
    place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
    lappend placed $name
    incr index
  }
}
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $placed} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports outside pin_order: $unplaced"
}

# TIMING
report_worst_slack -max
report_tns

# SAVE
write_db $build_dir/floorplan.odb
