name,figure,value
cpr_subcarrier,bench_idle_end_ns,603.752
cpr_subcarrier,bench_idle_start_ns,190.082
cpr_subcarrier,bench_latency_cycles,21
cpr_subcarrier,bench_load_end_ns,1714.5
cpr_subcarrier,bench_load_start_ns,190.082
cpr_subcarrier,bench_min_subcarrier_gbaud,4.251
cpr_subcarrier,bench_port_gbaud,34.006
cpr_subcarrier,cell_area_um2,3799.11
cpr_subcarrier,core_area_um2,7742.99
cpr_subcarrier,die_area_um2,8135.6
cpr_subcarrier,excepted_endpoints,0
cpr_subcarrier,exceptions,2
cpr_subcarrier,hold_slack_ns,0.00819
cpr_subcarrier,period_ns,0.941
cpr_subcarrier,power_mw,16.7247
cpr_subcarrier,setup_slack_ns,0.029882
cpr_subcarrier,synth_cells,24237
cpr_subcarrier,timed_endpoints,13402
cpr_subcarrier,wire_length_um,124992
cpr_subcarrier_lowpower,bench_idle_end_ns,603.752
cpr_subcarrier_lowpower,bench_idle_start_ns,190.082
cpr_subcarrier_lowpower,bench_latency_cycles,21
cpr_subcarrier_lowpower,bench_load_end_ns,1714.5
cpr_subcarrier_lowpower,bench_load_start_ns,190.082
cpr_subcarrier_lowpower,bench_min_subcarrier_gbaud,4.251
cpr_subcarrier_lowpower,bench_port_gbaud,34.006
cpr_subcarrier_lowpower,cell_area_um2,3852.98
cpr_subcarrier_lowpower,core_area_um2,7742.99
cpr_subcarrier_lowpower,die_area_um2,8135.6
cpr_subcarrier_lowpower,excepted_endpoints,0
cpr_subcarrier_lowpower,exceptions,2
cpr_subcarrier_lowpower,hold_slack_ns,0.007785
cpr_subcarrier_lowpower,period_ns,0.941
cpr_subcarrier_lowpower,power_mw,14.8822
cpr_subcarrier_lowpower,setup_slack_ns,0.015425
cpr_subcarrier_lowpower,synth_cells,24986
cpr_subcarrier_lowpower,timed_endpoints,11934
cpr_subcarrier_lowpower,wire_length_um,130919
marfa_cpr,bench_idle_end_ns,603.752
marfa_cpr,bench_idle_start_ns,190.082
marfa_cpr,bench_latency_cycles,21
marfa_cpr,bench_load_end_ns,1714.5
marfa_cpr,bench_load_start_ns,190.082
marfa_cpr,bench_min_subcarrier_gbaud,4.251
marfa_cpr,bench_port_gbaud,34.006
marfa_cpr,cell_area_um2,2443.91
marfa_cpr,core_area_um2,89398.4
marfa_cpr,die_area_um2,90857.5
marfa_cpr,excepted_endpoints,1232
marfa_cpr,exceptions,8
marfa_cpr,hold_slack_ns,0.007276
marfa_cpr,max_delays_ns,0.941
marfa_cpr,period_ns,0.941
marfa_cpr,power_mw,151.821
marfa_cpr,setup_slack_ns,0.017989
marfa_cpr,synth_cells,7611
marfa_cpr,timed_endpoints,17140
marfa_cpr,wire_length_um,753795
marfa_cpr_lock,bench_idle_end_ns,603.752
marfa_cpr_lock,bench_idle_start_ns,190.082
marfa_cpr_lock,bench_latency_cycles,21
marfa_cpr_lock,bench_load_end_ns,1714.5
marfa_cpr_lock,bench_load_start_ns,190.082
marfa_cpr_lock,bench_min_subcarrier_gbaud,4.251
marfa_cpr_lock,bench_port_gbaud,34.006
marfa_cpr_lock,cell_area_um2,2550.61
marfa_cpr_lock,core_area_um2,89398.4
marfa_cpr_lock,die_area_um2,90857.5
marfa_cpr_lock,excepted_endpoints,1392
marfa_cpr_lock,exceptions,8
marfa_cpr_lock,hold_slack_ns,0.007292
marfa_cpr_lock,max_delays_ns,0.941
marfa_cpr_lock,period_ns,0.941
marfa_cpr_lock,power_mw,151.808
marfa_cpr_lock,setup_slack_ns,0.01111
marfa_cpr_lock,synth_cells,8045
marfa_cpr_lock,timed_endpoints,17636
marfa_cpr_lock,wire_length_um,769391
marfa_cpr_lossflag,bench_idle_end_ns,603.752
marfa_cpr_lossflag,bench_idle_start_ns,190.082
marfa_cpr_lossflag,bench_latency_cycles,21
marfa_cpr_lossflag,bench_load_end_ns,1714.5
marfa_cpr_lossflag,bench_load_start_ns,190.082
marfa_cpr_lossflag,bench_min_subcarrier_gbaud,4.251
marfa_cpr_lossflag,bench_port_gbaud,34.006
marfa_cpr_lossflag,cell_area_um2,2550.61
marfa_cpr_lossflag,core_area_um2,89398.4
marfa_cpr_lossflag,die_area_um2,90857.5
marfa_cpr_lossflag,excepted_endpoints,1396
marfa_cpr_lossflag,exceptions,8
marfa_cpr_lossflag,hold_slack_ns,0.007292
marfa_cpr_lossflag,max_delays_ns,0.941
marfa_cpr_lossflag,period_ns,0.941
marfa_cpr_lossflag,power_mw,151.816
marfa_cpr_lossflag,setup_slack_ns,0.011152
marfa_cpr_lossflag,synth_cells,8097
marfa_cpr_lossflag,timed_endpoints,17644
marfa_cpr_lossflag,wire_length_um,770220
marfa_cpr_lowpower,bench_idle_end_ns,603.752
marfa_cpr_lowpower,bench_idle_start_ns,190.082
marfa_cpr_lowpower,bench_latency_cycles,21
marfa_cpr_lowpower,bench_load_end_ns,1714.5
marfa_cpr_lowpower,bench_load_start_ns,190.082
marfa_cpr_lowpower,bench_min_subcarrier_gbaud,4.251
marfa_cpr_lowpower,bench_port_gbaud,34.006
marfa_cpr_lowpower,cell_area_um2,2550.61
marfa_cpr_lowpower,core_area_um2,89398.4
marfa_cpr_lowpower,die_area_um2,90857.5
marfa_cpr_lowpower,excepted_endpoints,1396
marfa_cpr_lowpower,exceptions,8
marfa_cpr_lowpower,hold_slack_ns,0.007292
marfa_cpr_lowpower,max_delays_ns,0.941
marfa_cpr_lowpower,period_ns,0.941
marfa_cpr_lowpower,power_mw,137.197
marfa_cpr_lowpower,setup_slack_ns,0.011152
marfa_cpr_lowpower,synth_cells,8097
marfa_cpr_lowpower,timed_endpoints,17644
marfa_cpr_lowpower,wire_length_um,770220
