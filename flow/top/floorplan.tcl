source flow/top/settings.tcl

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $partition_lef]] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design -hier $design
read_sdc $sdc_file
source $rc_file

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
set column_x [list $edge_margin [expr {$edge_margin + $partition_width + $spine_width}]]
foreach column [list $west_column $east_column] x $column_x orientation {MY R0} {
  set row 0
  foreach name $column {
    set y [expr {$die_height - $band_height - ($row + 1) * $partition_height - $row * $channel_height}]
    place_macro -macro_name $name -orientation $orientation \
      -location [list [snap $x $core_margin $site_width] [snap $y $core_margin $row_height]]
    [$block findInst $name] setPlacementStatus FIRM
    incr row
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# PINS
# Symbol buses over the middle of the north and south edges in subcarrier order, west
# subcarriers west of the spine. On the west edge, clock, reset and AHB-Lite at the mouth
# of the middle channel, scan inputs and outputs at the mouths of the other two.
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
set control [concat [bits core_clk] [bits core_rst_n] [bits hclk] [bits ahb_*]]
place_row $control $pin_layer_we $pin_pitch_we [channel_centre $middle $middle_next] west $die_width $die_height
set scan_inputs [concat [bits scan_en] [bits scan_in*]]
place_row $scan_inputs $pin_layer_we $pin_pitch_we [channel_centre [lindex $west_column 0] [lindex $west_column 1]] \
  west $die_width $die_height
place_row [bits scan_out*] $pin_layer_we $pin_pitch_we [channel_centre [lindex $west_column end-1] [lindex $west_column end]] \
  west $die_width $die_height
set unplaced [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]]} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}

# TIMING
report_worst_slack -max
report_tns

# SAVE
write_db $build_dir/floorplan.odb
