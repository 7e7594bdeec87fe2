name,figure,value
cpr_subcarrier,bench_idle_end_ns,603.752
cpr_subcarrier,bench_idle_start_ns,190.082
cpr_subcarrier,bench_latency_cycles,21
cpr_subcarrier,bench_load_end_ns,1714.5
cpr_subcarrier,bench_load_start_ns,190.082
cpr_subcarrier,bench_min_subcarrier_gbaud,4.251
cpr_subcarrier,bench_port_gbaud,34.006
cpr_subcarrier,cell_area_um2,3896.29
cpr_subcarrier,core_area_um2,7928.37
cpr_subcarrier,die_area_um2,8325.65
cpr_subcarrier,excepted_endpoints,0
cpr_subcarrier,exceptions,2
cpr_subcarrier,hold_slack_ns,0.004532
cpr_subcarrier,period_ns,0.941
cpr_subcarrier,power_mw,16.5342
cpr_subcarrier,setup_slack_ns,0.003536
cpr_subcarrier,synth_cells,25278
cpr_subcarrier,timed_endpoints,13402
cpr_subcarrier,wire_length_um,127362
