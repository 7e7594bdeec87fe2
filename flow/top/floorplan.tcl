source flow/top/settings.tcl

# READ
read_netlist [concat $cell_lefs [list $partition_lef]]

# OUTLINE
# Two columns of partitions either side of the spine, four rows with channels between
# them, and a band along the north and south edges for the symbol banks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_master [[ord::get_db] findMaster $partition]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]
set rows_of_partitions [llength $west_column]
set die_width [expr {2 * $edge_margin + 2 * $partition_width + $spine_width}]
set die_height [expr {2 * $band_height + $rows_of_partitions * $partition_height + ($rows_of_partitions - 1) * $channel_height}]
set core_width [expr {$site_width * ceil(($die_width - 2 * $core_margin) / $site_width)}]
set core_height [expr {$row_height * ceil(($die_height - 2 * $core_margin) / $row_height)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: partition %.3f x %.3f um, die %.3f x %.3f um" \
  $partition_width $partition_height $die_width $die_height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# The west column is mirrored so that every partition has its pins on the spine.
proc snap {value origin step} {
  expr {$origin + $step * round(($value - $origin) / $step)}
}
# Rows go from the north on the grid of the M4 tracks that the partition pins sit on, each
# one so that its channel is no taller than channel_height.
set column_x [list $edge_margin [expr {$edge_margin + $partition_width + $spine_width}]]
foreach column [list $west_column $east_column] x $column_x orientation {MY R0} {
  set y [expr {$partition_y_grid * floor(($die_height - $band_height - $partition_height) / $partition_y_grid)}]
  foreach name $column {
    place_macro -macro_name $name -orientation $orientation -location [list [snap $x $core_margin $site_width] $y]
    [$block findInst $name] setPlacementStatus FIRM
    set y [expr {$partition_y_grid * ceil(($y - $channel_height - $partition_height) / $partition_y_grid - 1e-6)}]
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# EDGE STRIPS
# The rows between the outer edges of the partitions and the die edge are taken out with
# their taps, so that no repair runs a wire down the die edge.
set die [$block getDieArea]
set strips {}
foreach column [list $west_column $east_column] side {west east} {
  foreach name $column {
    set box [[$block findInst $name] getBBox]
    set halo [expr {round($partition_halo * $dbu)}]
    if {$side eq "west"} {
      lappend strips [list [$die xMin] [expr {[$box yMin] - $halo}] [$box xMin] [expr {[$box yMax] + $halo}]]
    } else {
      lappend strips [list [$box xMax] [expr {[$box yMin] - $halo}] [$die xMax] [expr {[$box yMax] + $halo}]]
    }
  }
}
proc inside {box strip} {
  lassign $strip x_low y_low x_high y_high
  expr {[$box xMin] >= $x_low && [$box xMax] <= $x_high && [$box yMin] >= $y_low && [$box yMax] <= $y_high}
}
foreach strip $strips {
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $strip]} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [inside [$inst getBBox] $strip]} {
      odb::dbInst_destroy $inst
    }
  }
}

# PINS
# Symbol buses over the middle of the north and south edges in subcarrier order, west
# subcarriers west of the spine. On the west edge, AHB-Lite beside the north band, and the
# rest shared out over the channel mouths so that no mouth takes more wires than it has
# tracks beside the turning ends of the symbol buses: clock, reset, scan enable and the
# lower half of the scan inputs at the middle channel, the upper half of the scan inputs
# at the upper channel and the scan outputs at the lower one.
proc place_row {names layer pitch centre edge die_width die_height} {
  set first [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { set location [list $along $die_height]; set size {0.024 0.240} }
      south { set location [list $along 0]; set size {0.024 0.240} }
      west { set location [list 0 $along]; set size {0.240 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
proc bits {pattern} {
  lsort -decreasing -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}
set north {}
set south {}
foreach k {0 1 2 3 4 5 6 7} {
  lappend north {*}[bits sym_in_valid_$k] {*}[bits sym_in_data_$k*]
  lappend south {*}[bits sym_out_valid_$k] {*}[bits sym_out_data_$k*]
}
place_row $north $pin_layer_ns $pin_pitch_ns [expr {$die_width / 2}] north $die_width $die_height
place_row $south $pin_layer_ns $pin_pitch_ns [expr {$die_width / 2}] south $die_width $die_height

proc channel_centre {upper lower} {
  set upper_box [[[ord::get_db_block] findInst $upper] getBBox]
  set lower_box [[[ord::get_db_block] findInst $lower] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {([$upper_box yMin] + [$lower_box yMax]) / 2.0 / $dbu}
}
set middle [lindex $west_column [expr {[llength $west_column] / 2 - 1}]]
set middle_next [lindex $west_column [expr {[llength $west_column] / 2}]]
set scan_inputs [bits scan_in*]
set scan_split [expr {[llength $scan_inputs] / 2}]
set control [concat [bits core_clk] [bits core_rst_n] [bits scan_en] [lrange $scan_inputs $scan_split end]]
place_row $control $pin_layer_we $pin_pitch_we [channel_centre $middle $middle_next] west $die_width $die_height
place_row [lrange $scan_inputs 0 [expr {$scan_split - 1}]] $pin_layer_we $pin_pitch_we \
  [channel_centre [lindex $west_column 0] [lindex $west_column 1]] west $die_width $die_height
place_row [bits scan_out*] $pin_layer_we $pin_pitch_we [channel_centre [lindex $west_column end-1] [lindex $west_column end]] \
  west $die_width $die_height
set north_band_y [expr {([[[$block findInst [lindex $west_column 0]] getBBox] yMax] / double($dbu) + $partition_halo \
  + $core_margin + $core_height) / 2}]
place_row [concat [bits hclk] [bits ahb_*]] $pin_layer_we $pin_pitch_we $north_band_y west $die_width $die_height
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]]} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# REGIONS
# Each bank is held to the outer rows of its band under its own pins, so that the port
# paths stay short. The placer keeps every other cell out of these regions, and the inner
# rows of the bands are left to the repeaters and repair buffers of the long wires.
proc region {name x_low y_low x_high y_high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
  odb::dbGroup_create $region $name
}
proc pin_span {names} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  foreach name $names {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    lappend xs [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}
set partition_boxes [lmap name [concat $west_column $east_column] { [$block findInst $name] getBBox }]
set partitions_top [expr {[tcl::mathfunc::max {*}[lmap box $partition_boxes { $box yMax }]] / double($dbu)}]
set partitions_bottom [expr {[tcl::mathfunc::min {*}[lmap box $partition_boxes { $box yMin }]] / double($dbu)}]
set north_band [list [expr {$partitions_top + $partition_halo}] [expr {$core_margin + $core_height}]]
set south_band [list $core_margin [expr {$partitions_bottom - $partition_halo}]]
set groups {}
foreach k {0 1 2 3 4 5 6 7} {
  lassign [pin_span [concat [bits sym_in_valid_$k] [bits sym_in_data_$k*]]] x_low x_high
  dict set groups input$k [region input_bank_$k [expr {$x_low - $pin_pitch_ns / 2}] \
    [expr {[lindex $north_band 1] - $bank_rows * $row_height}] [expr {$x_high + $pin_pitch_ns / 2}] [lindex $north_band 1]]
  lassign [pin_span [concat [bits sym_out_valid_$k] [bits sym_out_data_$k*]]] x_low x_high
  dict set groups output$k [region output_bank_$k [expr {$x_low - $pin_pitch_ns / 2}] [lindex $south_band 0] \
    [expr {$x_high + $pin_pitch_ns / 2}] [expr {[lindex $south_band 0] + $bank_rows * $row_height}]]
}
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\\[(\d)\\\]\.u_(input|output)_bank\.} [$inst getName] -> k kind]} {
    [dict get $groups $kind$k] addInst $inst
  }
}
dict for {key group} $groups {
  if {[llength [$group getInsts]] == 0} {
    error "region [$group getName] holds no cell"
  }
}

# SYMBOL BUSES
# Each partition row has a lane of its own over its column, in the order of the banks,
# and every bit a track in it, for M7 once routed. A row's input bus runs in its lane
# from the north band to the channel above the row, and its output bus from the channel
# below the row to the south band. A repeater stands wherever a bus enters a band or crosses a channel,
# so that no wire between repeaters is longer than a partition and a channel. The
# repeaters stay fixed through global placement and are legalized with the rest.
proc bus_bits {inst prefix} {
  set data {}
  set valid {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match ${prefix}_valid $name]} {
      lappend valid $name
    } elseif {[string match ${prefix}_* $name]} {
      lappend data $name
    }
  }
  concat $valid [lsort -dictionary -decreasing $data]
}
proc repeater {target x y} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::bus_repeater_cell {*}$target \
    -location [list $x $y] -buffer_name bus_repeater -net_name bus_wire]]
  $buffer setOrient [dict get $::row_orients [expr {round($y * $::dbu)}]]
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus FIRM
  return $buffer
}
proc row_above {y} {
  expr {$::core_margin + $::row_height * ceil(($y - $::core_margin) / $::row_height - 1e-6)}
}
proc row_below {y} {
  expr {$::core_margin + $::row_height * floor(($y - $::core_margin) / $::row_height + 1e-6)}
}
set row_orients {}
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

# UNITS
# The AHB-Lite slave with the hclk side of both crossings stands at the north end of the
# spine beside row 0, where its wires arrive through the north band. The estimator with
# the core side of the crossings and the reset controller stands at the spine middle,
# since the top's worst path runs from the configuration receiver to the estimator. Each
# region is as wide as the spine and as tall as its cells need at unit_density. The middle
# one is split either side of a corridor for the clock hub and trunk, which come later.
proc unit_cells {units} {
  lmap inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set member 0
    foreach unit $units {
      if {[string match $unit.* $name]} {
        set member 1
      }
    }
    if {!$member} continue
    set inst
  }
}
proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}
set spine_low [expr {[[[$block findInst [lindex $west_column 0]] getBBox] xMax] / double($dbu) + $partition_halo}]
set spine_high [expr {[[[$block findInst [lindex $east_column 0]] getBBox] xMin] / double($dbu) - $partition_halo}]

set cells [unit_cells $north_units]
set top [row_below [expr {[[[$block findInst [lindex $west_column 0]] getBBox] yMax] / double($dbu)}]]
set height [expr {$row_height * ceil([cell_area $cells] / $unit_density / ($spine_high - $spine_low) / $row_height)}]
set group [region north_units $spine_low [expr {$top - $height}] $spine_high $top]
foreach inst $cells {
  $group addInst $inst
}
puts [format "north units: %d cells in %.1f x %.1f um" [llength $cells] [expr {$spine_high - $spine_low}] $height]

set cells [unit_cells $middle_units]
set side_width [expr {($spine_high - $spine_low - $trunk_corridor) / 2}]
set height [expr {$row_height * ceil([cell_area $cells] / $unit_density / (2 * $side_width) / $row_height)}]
set bottom [row_below [expr {[channel_centre $middle $middle_next] - $height / 2}]]
set group [region middle_units $spine_low $bottom [expr {$spine_low + $side_width}] [expr {$bottom + $height}]]
odb::dbBox_create [$group getRegion] [expr {round(($spine_high - $side_width) * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($spine_high * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
foreach inst $cells {
  $group addInst $inst
}
puts [format "middle units: %d cells in two boxes of %.1f x %.1f um" [llength $cells] $side_width $height]
foreach name {north_units middle_units} {
  if {[llength [[$block findGroup $name] getInsts]] == 0} {
    error "region $name holds no cell"
  }
}

# First row of the repeaters at each stop: the bands next to the partitions, and the
# middle of each channel
set channels {}
set stop_rows [dict create north [row_above [lindex $north_band 0]] \
  south [expr {[row_below [lindex $south_band 1]] - $bus_repeater_rows * $row_height}]]
for {set channel 0} {$channel < $rows_of_partitions - 1} {incr channel} {
  lappend channels $channel
  set north_box [[$block findInst [lindex $west_column $channel]] getBBox]
  set south_box [[$block findInst [lindex $west_column [expr {$channel + 1}]]] getBBox]
  set low [row_above [expr {[$south_box yMax] / double($dbu) + $partition_halo}]]
  set high [row_below [expr {[$north_box yMin] / double($dbu) - $partition_halo}]]
  dict set stop_rows $channel [expr {$low + $row_height * floor((($high - $low) / $row_height - $bus_repeater_rows) / 2)}]
}

set repeaters {}
foreach column [list $west_column $east_column] {
  set column_box [[$block findInst [lindex $column 0]] getBBox]
  set x_low [expr {[$column_box xMin] / double($dbu) + $partition_halo}]
  set lane_width [expr {([$column_box xMax] / double($dbu) - $partition_halo - $x_low) / $rows_of_partitions}]
  for {set row 0} {$row < $rows_of_partitions} {incr row} {
    set inst [$block findInst [lindex $column $row]]
    set inputs [bus_bits $inst sym_in]
    set outputs [bus_bits $inst sym_out]
    set pitch [expr {$lane_width / [llength $inputs]}]
    set input_stops [concat north [lrange $channels 0 [expr {$row - 1}]]]
    set output_stops [concat [lrange $channels $row end] south]
    for {set bit 0} {$bit < [llength $inputs]} {incr bit} {
      set x [snap [expr {$x_low + $lane_width * $row + ($bit + 0.5) * $pitch}] $core_margin $site_width]
      set offset [expr {$row_height * ($bit % $bus_repeater_rows)}]

      # input, from the stop next to the pins back to the north band
      if {$row > 0} {
        set target [list -load_pins [sta::db_to_sta_pin [$inst findITerm [lindex $inputs $bit]]]]
        foreach stop [lreverse $input_stops] {
          set buffer [repeater $target $x [expr {[dict get $stop_rows $stop] + $offset}]]
          lappend repeaters $buffer
          set target [list -load_pins [sta::db_to_sta_pin [$buffer findITerm A]]]
        }
      }

      # output, from the stop next to the pins on to the south band
      if {$row < [llength $channels]} {
        set target [list -net [sta::db_net_to_sta [[$inst findITerm [lindex $outputs $bit]] getNet]]]
        foreach stop $output_stops {
          set buffer [repeater $target $x [expr {[dict get $stop_rows $stop] + $offset}]]
          lappend repeaters $buffer
          set target [list -net [sta::db_net_to_sta [[$buffer findITerm Y] getNet]]]
        }
      }
    }
  }
}
puts "symbol buses: [llength $repeaters] repeaters in the bands and channels"

# Wires between two repeaters are sized by this plan, so no later step buffers them.
foreach buffer $repeaters {
  $buffer setDoNotTouch 1
  set net [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
  if {[llength $loads] == 1 && [lindex $loads 0] in $repeaters} {
    $net setDoNotTouch 1
  }
}

# TIMING
report_worst_slack -max
report_tns

# SAVE
write_db $build_dir/floorplan.odb
