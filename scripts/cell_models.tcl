yosys -import

# LIBERTY FUNCTIONS
# Every cell with a function in the typical libraries becomes a zero-delay module. The
# clock gates have a state table instead and take their model from sim/.
foreach lib $::env(MODEL_LIBS) {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $::env(MODEL_OUT)

# PHYSICAL CELLS
# Taps have no pins and no Liberty entry, but the netlist instantiates them.
set out [open $::env(MODEL_OUT) a]
foreach cell $::env(MODEL_EMPTY) {
  puts $out "module $cell ();\nendmodule\n"
}
close $out
