source flow/top/settings.tcl
open_stage $build_dir/pdn.odb

# SWAP
# Each DFFHQNx<n> outside the synchronizers becomes SDFHx<n> of the same flavour, whose
# D, CLK and QN match; SE goes to scan_en and SI stays open until the chains are stitched.
# The twin takes the flop's place in its placement region.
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
  foreach pattern $scan_exclude_modules {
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

# TIMING
report_worst_slack -max
report_tns

# SAVE
write_db $build_dir/scan_swap.odb
