source flow/partition/settings.tcl

foreach lib $typical_libs {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
write_verilog -remove_cells $fill_cells $::env(STAGE_NETLIST)
