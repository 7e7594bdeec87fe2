source flow/lossflag/settings.tcl

# SCRATCH DESIGN
# The router moves the wires of neighbouring nets too, so it works on a scratch copy read
# from the DEF, in which every net that the change leaves alone is held as special wiring.
# Only the changed nets are routed, and their wires are spliced into the edited DEF.
read_lef $tech_lef
foreach lef [concat $cell_lefs [list $partition_lef]] {
  read_lef $lef
}
read_def $build_dir/edit.def
set block [ord::get_db_block]
set changed {}
foreach name [split [string trim [read [open $build_dir/changed_nets.txt]]] \n] {
  dict set changed $name 1
}

# HELD NETS
set held 0
set shapes 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set walk [odb::new_dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set point [odb::dbWirePathShape_point_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::delete_dbWirePathItr $walk
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held nets: $held with $shapes shapes"

# KEEP-OUTS
# Places where an earlier round's wires broke a rule against a held net's line end
set keepout_file $build_dir/route_keepouts.txt
if {[file exists $keepout_file]} {
  foreach line [split [string trim [read [open $keepout_file]]] \n] {
    if {$line eq ""} continue
    lassign $line layer x1 y1 x2 y2
    set dbu [$block getDbUnitsPerMicron]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}

# ROUTE
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer -verbose 1 \
  -output_drc $build_dir/route.drc.rpt
write_def $build_dir/route_scratch.def
