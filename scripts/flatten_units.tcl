yosys -import

# The units were kept as modules through synthesis only to name their cells. Each is
# flattened into the top with its instance name as the prefix of every cell, and the
# synchronizers inside stay modules, as they are everywhere else.
read_verilog $::env(UNITS_IN)
setattr -mod -set keep_hierarchy 1 {*}$::env(UNITS_SYNCHRONIZERS)
flatten
foreach unit $::env(UNITS) {
  delete $unit
}
opt_clean -purge
write_verilog -noattr $::env(UNITS_OUT)
