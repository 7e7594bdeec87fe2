[[mode]]
name = "func"
sdc = ["constraints/marfa_cpr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marfa_cpr.shift.sdc"]

# PORTS IN FUNCTIONAL MODE
# Clock ports and scan_en carry no delay: scan_en is held at 0 by case analysis.
[[timing.port]]
name = "core_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The core reset is timed against core_clk only to bound it (set_max_delay), so its delay is 0.
[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports keep a tenth of their clock's period in functional mode, so that no endpoint
# is left unconstrained: 0.094 ns on core_clk, 0.2 ns for chain 5 on hclk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.094]
output_ns = [0.0, 0.094]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# PORTS IN SHIFT MODE
# The functional budgets stay in force at the tester's 10 ns clocks.
[[timing.port]]
name = "sym_in_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sym_out_*"
modes = ["shift"]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_clk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "hclk"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core_rst_n is asserted asynchronously and released through the two-stage reset synchronizer u_reset_ctrl.u_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sender.config_request*"]
reason = "configuration request from hclk, a level held until acknowledged, taken by u_config_receiver.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_receiver.config_acknowledge*", "u_config_receiver.config_loaded*"]
reason = "acknowledge and loaded flag from core_clk, levels taken by u_config_sender.u_acknowledge_sync and u_loaded_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sender.status_request*"]
reason = "status request from core_clk, a level held until acknowledged, taken by u_status_receiver.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_status_receiver.status_acknowledge*"]
reason = "status acknowledge from hclk, a level taken by u_status_sender.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config_sender.held_*"]
reason = "configuration word held on hclk from capture until the acknowledge returns, and the core copies it only in the landing cycle that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_sender.held_*"]
reason = "status snapshot held on core_clk from capture until the acknowledge returns, and the fabric copies it only in the landing cycle that follows the synchronized request"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 0 of the transfer type only separates SEQ from NONSEQ and BUSY from IDLE, which the register slave treats alike"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement; the RTL declares the ports and ties the top's own outputs low"
