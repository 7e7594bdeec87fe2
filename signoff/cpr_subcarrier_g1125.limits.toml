kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000 placed cells of one partition
# Speed grade of 1.125 GHz: release 1.0's limits with the period, the crossing bound, the bench
# and the power moved to the grade

[limits]
ir_drop_pct = 0.5              # the partition's share of the 3% per-rail budget; the top holds the other 2.5%

[routing]
top_layer = "M6"               # the partition is routed on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2   # each SRAM counted at 1.2 mW

[timing]
max_delay_ns = 0.888           # one core period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888              # 1.125 GHz (888.9 ps) at SS, 0.63 V, 100 C, to the whole ps below
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"        # the outline at 52% utilization, measured at RTL freeze (8,136 um2)
max = 8150

[[goal]]
figure = "bench_port_gbaud"    # symbols leaving all eight subcarriers per ns, sustained workload at 888 ps
min = 36.0

[[goal]]
figure = "bench_min_subcarrier_gbaud"   # the slowest subcarrier in the same run
min = 4.5

[[goal]]
figure = "power_mw"            # the workload at TT with both SRAMs at 1.2 mW; eight of these and the top's own fit 151.8 mW
max = 16.4
