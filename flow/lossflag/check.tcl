source flow/lossflag/settings.tcl

# ROUTING CHECK
# The scratch session sees the held nets as special wiring, whose ends the router does not
# treat as line ends. The spliced DEF is therefore checked with every net as it will be,
# over both ends of the change, and each violation that involves a changed net becomes a
# keep-out for the changed nets in the next round of the route.
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $partition_lef]] {
  read_lef $lef
}
read_def $build_dir/route.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed {}
foreach name [split [string trim [read [open $build_dir/changed_nets.txt]]] \n] {
  dict set changed $name 1
}

set found 0
set keepouts [open $build_dir/route_keepouts.txt a]
foreach area $check_areas {
  set box [lmap value $area { expr {round($value * $dbu)} }]
  set report $build_dir/route_check_[lindex $area 1].rpt
  drt::check_drc -box $box -output_file $report
  set kind ""
  set sources {}
  foreach line [split [read [open $report]] \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} continue
    if {[regexp {srcs: (.*)$} $line -> sources]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} continue
    set nets [lmap source $sources { if {[string match net:* $source]} { string range $source 4 end } else continue }]
    if {![llength [lmap net $nets { if {[dict exists $changed $net]} { set net } else continue }]]} continue
    puts "violation of a changed net: $kind on $layer at $x1 $y1 ($nets)"
    puts $keepouts [format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x1 - $keepout_margin}] [expr {$y1 - $keepout_margin}] \
      [expr {$x2 + $keepout_margin}] [expr {$y2 + $keepout_margin}]]
    incr found
  }
}
close $keepouts
puts "routing violations of changed nets: $found"
