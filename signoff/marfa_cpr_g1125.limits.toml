kind = "block"
kit = "asap7"
cells = 28000                  # ceiling: twice the planned 14,000 placed cells of the top's own logic
# Speed grade of 1.125 GHz: release 1.0's limits with the period, the crossing bound, the bench
# and the power moved to the grade

[limits]
ir_drop_pct = 2.5              # the top's share of the 3% per-rail budget; each partition holds the other 0.5%

[routing]
top_layer = "M7"               # top signals on M7 and below
top_supply_layer = "M9"        # M8 and M9 carry power

[timing]
max_delay_ns = 0.888           # bound on every crossing between hclk and core_clk and on the asynchronous core reset

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888              # 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C, to the whole ps below
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0                # AHB-Lite fabric clock, 500 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz on both clock ports
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "sym_in_*"
modes = ["func"]
input_ns = [0.0, 0.38]         # the equalizer is adjacent
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sym_out_*"
modes = ["func"]
output_ns = [0.0, 0.42]        # the soft demapper lies past the south end of the spine
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_port_gbaud"    # symbols leaving all eight subcarriers per ns, sustained workload at 888 ps
min = 36.0

[[goal]]
figure = "bench_min_subcarrier_gbaud"   # the slowest subcarrier in the same run
min = 4.5

[[goal]]
figure = "bench_latency_cycles"         # input port to output port, core clock cycles
max = 26

[[goal]]
figure = "die_area_um2"        # eight partitions at 52%, the spine, 10 um channels and the bands, at RTL freeze (90,858 um2)
max = 91000

[[goal]]
figure = "power_mw"            # the subsystem on the workload at TT, SRAMs at 1.2 mW, within release 1.2's 151.82 mW
max = 151.8
