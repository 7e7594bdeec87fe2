set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count 4

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers keep their RTL names and polarity so that sign-off and the equivalence
# check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Synchronizers stay modules of their own, so that layout finds them by module name.
set_keep_hierarchy [lmap module $::env(SYNTH_KEEP) { string cat $module * }]
set boxes {}
foreach module $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
synthesize -stages $out/stages
report_results > $out/synth.results.txt
report_cell_usage > $out/synth.cells.txt
report_checks -path_count 20 > $out/synth.paths.txt
write_netlist $out/synth.v
