source flow/lossflag/settings.tcl
read_db $release_dir/final.odb
source $patch_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count [llength [$block getInsts]]

proc pin_of {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in release 1.1's top"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  return $iterm
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# RELEASE SIGNALS
set signal_nets {}
foreach {signal pin} $release_signals {
  set net [[pin_of {*}$pin] getNet]
  if {$net eq "NULL"} {
    error "$signal: pin $pin has no net"
  }
  dict set signal_nets $signal $net
}

# SPARES WITHIN REACH
# Gates needed at each end of the change against the free spare cells within reach of it.
# The core end is the snapshot's LOCKED flop, the fabric end the read data decode of the
# register slave, and the output end the buffers of the read data ports.
proc spare_kind {inst} {
  regsub {^spare_[0-9]+_} [$inst getName] {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}
proc spare_group {inst} {
  regexp {^spare_([0-9]+)_} [$inst getName] -> group
  return $group
}
foreach {end anchor chosen} $change_ends {
  lassign [center [$block findInst $anchor]] x0 y0
  set free {}
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
    lassign [center $inst] x y
    if {abs($x - $x0) + abs($y - $y0) > $spare_reach} continue
    dict incr free [spare_kind $inst]
    dict set groups [spare_group $inst] 1
  }
  set needed {}
  foreach {signal spare inputs} $spare_gates {
    if {[spare_group [$block findInst $spare]] in $chosen} {
      dict incr needed [spare_kind [$block findInst $spare]]
    }
  }
  puts "$end end: groups within $spare_reach um [lsort -integer [dict keys $groups]], groups taken $chosen"
  foreach kind {NAND2x1 NOR2x1 INVx2 BUFx2 SDFHx1} {
    set have [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]
    set need [expr {[dict exists $needed $kind] ? [dict get $needed $kind] : 0}]
    puts [format "  %-8s needed %2d  free within reach %2d" $kind $need $have]
    if {$need > $have} {
      error "the spares within reach of the $end end cannot build the change: $need $kind needed, $have free"
    }
  }
}

# SPARE CELLS TAKEN
# A spare in use must still be the cell that release 1.1 placed, with every input on its
# group's tie net.
set used {}
foreach {signal spare inputs} $spare_gates {
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || ![string match spare_* $spare]} {
    error "$signal: $spare is not a spare cell of release 1.1"
  }
  if {[dict exists $used $spare]} {
    error "$spare is taken twice"
  }
  dict set used $spare $signal
  set tie spare_[spare_group $inst]_low
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getNet] getName] ne $tie} {
      error "$spare pin [[$iterm getMTerm] getName] is not on $tie"
    }
  }
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set net [odb::dbNet_create $block lossflag_$signal]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $output connect $net
  $inst setDoNotTouch $kept
  dict set signal_nets $signal $net
}

# CONNECTIONS
# Release 1.1 keeps its cells untouchable. That is lifted on the cells whose pins move and
# set again once they have moved.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

set changed {}
foreach net [dict values $signal_nets] {
  dict set changed [$net getName] 1
}
foreach {signal spare inputs} $spare_gates {
  set inst [$block findInst $spare]
  dict set changed spare_[spare_group $inst]_low 1
  foreach {pin source} $inputs {
    if {![dict exists $signal_nets $source]} {
      error "$spare pin $pin: no signal $source"
    }
    move_pin [$inst findITerm $pin] [dict get $signal_nets $source]
  }
}
foreach {pin signal} $moved_pins {
  set iterm [pin_of {*}$pin]
  dict set changed [[$iterm getNet] getName] 1
  move_pin $iterm [dict get $signal_nets $signal]
}

# Every pin of a used spare is driven now, and its tie keeps the unused spares of the group.
foreach spare [dict keys $used] {
  foreach iterm [[$block findInst $spare] getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_low [[$iterm getNet] getName]]} {
      error "$spare pin [[$iterm getMTerm] getName] is still tied"
    }
  }
}
if {[llength [$block getInsts]] != $cell_count} {
  error "the cell count changed"
}

# SCAN CHAINS
# Each chain is walked from its scan input through hold buffers and scan inputs, so that
# both new flops are seen on a chain within the limit.
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_flop [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}
set longest 0
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> chain]} continue
  set length 0
  set members {}
  set flop [next_flop [$port getNet]]
  while {$flop ne "" && $length <= 1000} {
    incr length
    lappend members [$flop getName]
    set output [$flop findITerm QN]
    if {$output eq "NULL"} {
      set output [$flop findITerm Q]
    }
    set flop [next_flop [$output getNet]]
  }
  set longest [expr {max($longest, $length)}]
  foreach spare [dict keys $used] {
    if {$spare in $members} {
      puts "scan chain $chain: $length flops, with $spare"
    }
  }
}
puts "longest scan chain: $longest flops"

# WIRES
# The changed nets lose their wires, which the route stage lays again.
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $build_dir/changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
set handle [open $build_dir/spares_used.txt w]
puts $handle [join [lsort [dict keys $used]] \n]
close $handle
puts "changed nets: [dict size $changed], spare cells used: [dict size $used]"

write_db $build_dir/edit.odb
write_def $build_dir/edit.def
