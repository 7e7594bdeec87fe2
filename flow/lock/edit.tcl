source flow/lock/settings.tcl
set ::clock_tree_built 1
open_stage $release_dir/final.odb {slow fast}
source $patch_file
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set top_module [$block getTopModule]

# The fill goes back in after the change.
remove_fillers
global_route -start_incremental

# RELEASED CELLS
# Every cell of release 1.0 is recorded before the change, with its place.
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getLocation]
}

# The buffers and inverters behind input ports stay: the change ends at their inner side.
proc is_port_buffer {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isSequential] && [$inst getModule] eq $::top_module
        && ![is_port_buffer $inst]
        && [llength [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]]}
}

proc output_nets {inst} {
  lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }
}

proc endpoint_term {name pin} {
  set block [ord::get_db_block]
  if {$name eq "port"} {
    set term [$block findBTerm $pin]
    set driver [lindex [lmap iterm [[$term getNet] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set term [lindex [lmap iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    }
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      return NULL
    }
    set term [$inst findITerm $pin]
  }
  return $term
}

# CHANGED CONES IN THE ROUTED DATABASE
# The logic behind each changed endpoint, back to registers, ports and blocks, buffers of
# the repairs included. A cell stays if anything outside the changed cones reads it, or if
# the new logic reuses its output.
set changed_terms {}
set cone {}
set queue {}
set register_names [lmap register $eco_registers { lindex $register 0 }]
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  if {$name in $register_names} continue
  set term [endpoint_term $name $pin]
  if {$term eq "NULL"} {
    error "changed endpoint $name/$pin is not in the released database"
  }
  dict set changed_terms $term 1
  if {[$term getNet] ne "NULL"} {
    lappend queue [$term getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[dict exists $cone $inst] || ![is_logic $inst]} continue
    dict set cone $inst 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
set reused {}
proc note_reuse {reference} {
  if {[lindex $reference 0] eq "pin"} {
    set inst [[ord::get_db_block] findInst [lindex $reference 1]]
    if {$inst eq "NULL"} {
      error "reused pin [lindex $reference 1]/[lindex $reference 2] is not in the released database"
    }
    dict set ::reused $inst 1
  }
}
foreach endpoint $eco_endpoints {
  note_reuse [lindex $endpoint 2]
}
foreach cell $eco_cells {
  foreach input [lindex $cell 2] {
    note_reuse [lindex $input 1]
  }
}
set removable [dict keys $cone]
set removable [lmap inst $removable { if {[dict exists $reused $inst]} continue else { set inst } }]
set changed 1
while {$changed} {
  set changed 0
  set set_of {}
  foreach inst $removable {
    dict set set_of $inst 1
  }
  set kept {}
  foreach inst $removable {
    set read_outside 0
    foreach net [output_nets $inst] {
      if {[llength [$net getBTerms]]} {
        foreach bterm [$net getBTerms] {
          if {![dict exists $changed_terms $bterm]} {
            set read_outside 1
          }
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[dict exists $set_of [$iterm getInst]] || [dict exists $changed_terms $iterm]} continue
        set read_outside 1
      }
    }
    if {$read_outside} {
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set removable $kept
}
puts "changed cones: [dict size $cone] cells, [llength $removable] removed, [expr {[dict size $cone] - [llength $removable]}] shared or reused"

# REMOVE
set touched {}
dict for {term _} $changed_terms {
  if {[$term getNet] ne "NULL"} {
    dict set touched [[$term getNet] getName] 1
  }
  $term disconnect
}
set removed_names {}
foreach inst $removable {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  lappend removed_names [$inst getName]
  dict unset released [$inst getName]
  odb::dbInst_destroy $inst
}
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# NEW NETS AND CELLS
# Cells take the name of their unit with an eco_ prefix on the synthesized name, so that
# the region of the unit holds them. New registers keep their synthesized name and become
# scan flops, as the released ones were.
proc unit_of {name} {
  set unit [lindex [split $name .] 0]
  if {$unit in [concat $::north_units $::middle_units]} {
    return $unit
  }
  return ""
}
proc group_of {unit} {
  if {$unit in $::north_units} {
    return [[ord::get_db_block] findGroup north_units]
  }
  if {$unit in $::middle_units} {
    return [[ord::get_db_block] findGroup middle_units]
  }
  return NULL
}
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set ::touched $name 1
  return $net
}
set ties {}
proc resolve {reference unit} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    net {
      return [eco_net [lindex $reference 1]]
    }
    port {
      # New logic reads an input port behind its buffer, or behind a new one where the
      # port drives only an inverter.
      set port [lindex $reference 1]
      set net [[$block findBTerm $port] getNet]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_port_buffer $inst] && [string match BUF* [[$inst getMaster] getName]]} {
          return [[$inst findITerm Y] getNet]
        }
      }
      set name eco_port_buffer_[string map {\[ _ \] {}} $port]
      set inst [placed_cell $::port_buffer_cell $name]
      [$inst findITerm A] connect $net
      set buffered [eco_net ${name}_net]
      [$inst findITerm Y] connect $buffered
      dict set ::touched [$net getName] 1
      return $buffered
    }
    pin {
      set iterm [[$block findInst [lindex $reference 1]] findITerm [lindex $reference 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [eco_net eco_net_[string map {/ _ . _ \[ _ \] _ $ _} [lindex $reference 1]]_[lindex $reference 2]]
        $iterm connect $net
      }
      dict set ::touched [$net getName] 1
      return $net
    }
    const {
      set value [lindex $reference 1]
      set key $unit/$value
      if {![dict exists $::ties $key]} {
        set cell [expr {$value ? $::tie_high_cell : $::tie_low_cell}]
        set name eco_tie_[expr {$value ? "high" : "low"}]_[expr {$unit eq "" ? "top" : $unit}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
        set net [eco_net ${name}_net]
        [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
        dict set ::ties $key $inst
        lappend ::new_insts $inst
      }
      set inst [dict get $::ties $key]
      return [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
    }
  }
  error "unknown reference $reference"
}
proc placed_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  lappend ::new_insts $inst
  set group [group_of [unit_of $name]]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

set new_insts {}
set new_registers {}
foreach register $eco_registers {
  lassign $register name cell clock_like sibling outputs
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
    error "new register $name is a $cell, which has no scan twin"
  }
  # Brackets in the name are escaped, as in every register name that the netlist reader
  # put into the database, so that timers and parasitics read them as one name.
  set inst [placed_cell SDFHx${drive}_ASAP7_75t_$flavour [string map {[ \\[ ] \\]} $name]]
  foreach output $outputs {
    lassign $output pin net_name
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  lappend new_registers [list $inst $clock_like $sibling]
}
foreach cell $eco_cells {
  lassign $cell name master inputs outputs
  set unit [unit_of $name]
  set eco_name [expr {$unit eq "" ? "eco_[string map {. _} $name]" : "$unit.eco_[string range $name [string length $unit.] end]"}]
  set inst [placed_cell $master $eco_name]
  foreach output $outputs {
    lassign $output pin net_name
    [$inst findITerm $pin] connect [eco_net $net_name]
  }
  foreach input $inputs {
    lassign $input pin reference
    [$inst findITerm $pin] connect [resolve $reference $unit]
  }
}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin reference
  set term [endpoint_term $name $pin]
  if {$term eq "NULL"} {
    error "endpoint $name/$pin has no cell"
  }
  set net [resolve $reference [unit_of $name]]
  if {$name eq "port" && [string match *dbBTerm* $term]} {
    # An output port whose driver was part of the change gets a buffer of its own.
    set buffer [placed_cell $port_buffer_cell eco_port_buffer_[string map {[ _ ] {}} $pin]]
    [$buffer findITerm A] connect $net
    set net [eco_net eco_port_buffer_[string map {[ _ ] {}} $pin]_net]
    [$buffer findITerm Y] connect $net
  }
  $term connect $net
}
puts "new cells: [llength $new_insts], of them [llength $new_registers] registers"

# PLACE
# New cells start at the mean place of what they connect to, in their unit's region, and
# the legalizer moves them alone: every released cell is locked.
proc mean_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst || ![dict exists $::released [$peer getName]]} continue
      lassign [$peer getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}
proc clamp_to_group {inst x y} {
  set group [$inst getGroup]
  if {$group eq "NULL"} {
    return [list $x $y]
  }
  set best {}
  foreach box [[$group getRegion] getBoundaries] {
    set cx [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
    set cy [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $cx $cy]
    }
  }
  lrange $best 1 2
}
# Cells that reach released cells only through other new cells take the mean place of
# those once placed, so a few passes place every cell.
set unplaced $new_insts
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set place [mean_place $inst]
    if {$place eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}[clamp_to_group $inst {*}$place]
    $inst setPlacementStatus PLACED
    dict set released [$inst getName] [$inst getLocation]
  }
  set unplaced $left
}
if {[llength $unplaced]} {
  error "new cells with no placed neighbour: [lmap inst [lrange $unplaced 0 9] { $inst getName }]"
}
foreach inst $new_insts {
  dict unset released [$inst getName]
}
foreach item $new_registers {
  lassign $item inst clock_like sibling
  if {$sibling ne ""} {
    $inst setLocation {*}[clamp_to_group $inst {*}[[$block findInst $sibling] getLocation]]
  }
}

# CLOCK AND SCAN ENABLE OF THE NEW REGISTERS
# A new register takes a clock leaf below the same clock root (a clock gate or a clock
# port) as its synthesized twin, from the released registers within leaf_reach of it (or of
# the register that it duplicates): the leaf with the fewest sinks, so that the new loads
# spread over the leaves and no released register's clock arrives much later. Its scan
# enable net is that of the register whose leaf it takes.
set roots {}
proc clock_root_of {net} {
  set name [$net getName]
  if {[dict exists $::roots $name]} {
    return [dict get $::roots $name]
  }
  set root ""
  set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  if {$driver eq ""} {
    set root port:[[lindex [$net getBTerms] 0] getName]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set root gate:[$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
      set root [clock_root_of [$input getNet]]
    } else {
      error "clock net $name is driven by [$inst getName] ($master)"
    }
  }
  dict set ::roots $name $root
  return $root
}
proc clock_domain_of {root} {
  if {[string match port:* $root]} {
    return [string range $root 5 end]
  }
  set gate [[ord::get_db_block] findInst [string range $root 5 end]]
  clock_domain_of [clock_root_of [[$gate findITerm CLK] getNet]]
}
set registers_by_root {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL" || ![dict exists $released [$inst getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL" || [$leaf getSigType] eq "GROUND"} continue
  lassign [$inst getLocation] x y
  dict lappend registers_by_root [clock_root_of $leaf] [list $inst $x $y]
}
proc nearest {candidates x y} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate other ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  lindex $best 1
}
foreach item $new_registers {
  lassign $item inst clock_like sibling
  set twin [$block findInst $clock_like]
  if {$twin eq "NULL"} {
    error "register $clock_like, whose clock [$inst getName] shares, is not in the released database"
  }
  set root [clock_root_of [[$twin findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  if {$sibling ne ""} {
    lassign [[$block findInst $sibling] getLocation] x y
  }
  set reach [expr {round($leaf_reach * $dbu)}]
  set best {}
  foreach candidate [dict get $registers_by_root $root] {
    lassign $candidate other ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance > $reach} continue
    set sinks [llength [[[$other findITerm CLK] getNet] getITerms]]
    if {$best eq "" || $sinks < [lindex $best 0] || ($sinks == [lindex $best 0] && $distance < [lindex $best 1])} {
      set best [list $sinks $distance $other]
    }
  }
  if {$best eq ""} {
    set peer [nearest [dict get $registers_by_root $root] $x $y]
  } else {
    set peer [lindex $best 2]
  }
  foreach pin {CLK SE} {
    set net [[$peer findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
}

# SPARE CELLS
# Groups along the middle of the spine and of both bands, outside the units' regions.
set west_boxes [lmap name $west_column { [$block findInst $name] getBBox }]
set east_boxes [lmap name $east_column { [$block findInst $name] getBBox }]
set spine_west [tcl::mathfunc::max {*}[lmap box $west_boxes { $box xMax }]]
set spine_east [tcl::mathfunc::min {*}[lmap box $east_boxes { $box xMin }]]
set partitions_top [tcl::mathfunc::max {*}[lmap box [concat $west_boxes $east_boxes] { $box yMax }]]
set partitions_bottom [tcl::mathfunc::min {*}[lmap box [concat $west_boxes $east_boxes] { $box yMin }]]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set spare_points {}
set x [expr {($spine_west + $spine_east) / 2}]
for {set y [expr {$partitions_bottom + $pitch / 2}]} {$y < $partitions_top} {incr y $pitch} {
  lappend spare_points [list $x $y]
}
foreach y [list [expr {($partitions_top + [$core yMax]) / 2}] [expr {([$core yMin] + $partitions_bottom) / 2}]] {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend spare_points [list $x $y]
  }
}
set spares {}
set group_index 0
foreach point $spare_points {
  lassign $point x y
  set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] spare_${group_index}_tie]
  set tie_net [odb::dbNet_create $block spare_${group_index}_low]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {master count} $spare_group {
    for {set k 0} {$k < $count} {incr k} {
      set kind [lindex [split $master _] 0]
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group_index}_${kind}_$k]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  set offset 0
  foreach inst $members {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  lappend spares {*}$members
  incr group_index
}
puts "spare cells: $group_index groups, [llength $spares] cells"
global_connect

# LEGALIZE
# Released cells are locked, so that only new and spare cells move, and are placed again
# afterwards as they were.
set status {}
dict for {name location} $released {
  set inst [$block findInst $name]
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
legalize_change
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
set moved [lmap {name location} $released {
  if {[[$block findInst $name] getLocation] eq $location} continue else { set name }
}]
if {[llength $moved]} {
  error "[llength $moved] released cells moved in legalization: [lrange $moved 0 9]"
}

# SCAN CHAINS
# A new register joins the chain of its clock behind the nearest released register of
# that clock. The link that left that register moves to the new register's output.
proc scan_link {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [scan_only [$iterm getInst]]} {
      return $iterm
    }
  }
  return ""
}
# A buffer or delay cell that drives scan inputs and nothing else, through more such cells
proc scan_only {inst} {
  if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {![string match scan_out* [$bterm getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] ne "SI" && ![scan_only [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}
set domains {}
dict for {root registers} $registers_by_root {
  dict lappend domains [clock_domain_of $root] {*}$registers
}
foreach item $new_registers {
  set inst [lindex $item 0]
  set clock_domain [clock_domain_of [clock_root_of [[$inst findITerm CLK] getNet]]]
  # The nearest register of the clock whose link to the next one carries scan data alone
  lassign [$inst getLocation] x y
  set link ""
  foreach candidate [lsort -integer -index 0 [lmap register [dict get $domains $clock_domain] {
    lassign $register other ox oy
    list [expr {abs($ox - $x) + abs($oy - $y)}] $other
  }]] {
    set peer [lindex $candidate 1]
    set peer_out [scan_output_net $peer]
    set link [scan_link $peer_out]
    if {$link ne ""} break
  }
  if {$link eq ""} {
    error "no register of [$inst getName]'s clock has a scan link to take"
  }
  set out [scan_output_net $inst]
  $link disconnect
  $link connect $out
  [$inst findITerm SI] connect $peer_out
  dict set touched [$peer_out getName] 1
  dict set touched [$out getName] 1
  lassign [$inst getLocation] x y
  dict lappend domains $clock_domain [list $inst $x $y]
}

# ROUTE
# Only the nets whose pins changed lose their wires and are routed again.
dict for {name _} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
check_supply_pins
global_route -end_incremental
route_details edit

# SAVE
set handle [open $build_dir/lock_removed.txt w]
puts $handle [join [lsort $removed_names] \n]
close $handle
set handle [open $build_dir/lock_added.txt w]
puts $handle [join [lsort [lmap inst [concat $new_insts $spares] { $inst getName }]] \n]
close $handle
write_db $build_dir/edit.odb

# TIMING
extract_timing edit
report_corners
report_slack_summary
