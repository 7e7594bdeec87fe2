source flow/lock/settings.tcl

# READ
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $partition_lef]] {
  read_lef $lef
}
read_def $build_dir/final.def

# CHANGE
# The cells that the ECO added in one colour and the spare cells in another, over the
# placement without wires; the middle of the spine is drawn once more at full scale.
set added [split [string trim [read [open $build_dir/lock_added.txt]]] \n]
foreach name $added {
  gui::highlight_inst $name [expr {[string match spare_* $name] ? 1 : 0}]
}
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}
  -display_option {Nets/Signal false} -display_option {Nets/Clock false}}
save_image -width 600 {*}$options [file normalize $build_dir/change.png]
set block [ord::get_db_block]
set box [[lindex [[$block findRegion middle_units] getBoundaries] 0] getBox]
set dbu [$block getDbUnitsPerMicron]
set x0 [expr {[$box xMin] / double($dbu) - 20}]
set y0 [expr {[$box yMin] / double($dbu) - 15}]
save_image -area [list $x0 $y0 [expr {$x0 + 70}] [expr {$y0 + 65}]] -width 600 {*}$options \
  [file normalize $build_dir/change_middle.png]
