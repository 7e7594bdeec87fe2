[[mode]]
name = "func"
sdc = ["constraints/cpr_subcarrier.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_subcarrier.shift.sdc"]

# Partition port budgets, one set for all eight placements, rebudgeted once from flat
# timing of both levels (doc/budgets.rst). The loosest group binds every port, and each
# named group tightens it to its own figure.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.295]
output_ns = [0.0, 0.295]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sym_in_valid"
input_ns = [0.0, 0.475]

[[timing.port]]
name = "sym_in_data*"
input_ns = [0.0, 0.585]

[[timing.port]]
name = "sym_out_valid"
output_ns = [0.0, 0.765]

[[timing.port]]
name = "sym_out_data*"
output_ns = [0.0, 0.68]

[[timing.port]]
name = "core_srst_n"
input_ns = [0.0, 0.41]

[[timing.port]]
name = "freq_word*"
input_ns = [0.0, 0.51]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.48]

[[timing.port]]
name = "phasor_*"
output_ns = [0.0, 0.525]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.455]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.615]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.36]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.525]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; the RTL declares the ports and ties the outputs low"
