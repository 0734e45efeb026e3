name,figure,value
d2d_module,bench_fab_err_count_1,1
d2d_module,bench_fab_err_count_2,2
d2d_module,bench_hold_cycles,8192
d2d_module,bench_nak_to_replay_cycles,15
d2d_module,bench_replay_latency_cycles,3
d2d_module,bench_rx_flits_per_1700,1600
d2d_module,bench_rx_latency_cycles,6
d2d_module,bench_tx_flits_per_1700,1600
d2d_module,bench_tx_latency_cycles,6
d2d_module,cell_area_um2,11766
d2d_module,core_area_um2,22265.2
d2d_module,die_area_um2,22935.6
d2d_module,excepted_endpoints,366
d2d_module,exceptions,13
d2d_module,hold_slack_ns,0.009238
d2d_module,max_delays_ns,12.071
d2d_module,period_ns,0.941176
d2d_module,power_mw,63.6776
d2d_module,setup_slack_ns,0.049037
d2d_module,synth_cells,54690
d2d_module,timed_endpoints,50546
d2d_module,wire_length_um,509695
mataram_d2d,bench_fab_err_count_1,1
mataram_d2d,bench_fab_err_count_2,2
mataram_d2d,bench_hold_cycles,8192
mataram_d2d,bench_nak_to_replay_cycles,15
mataram_d2d,bench_replay_latency_cycles,3
mataram_d2d,bench_rx_flits_per_1700,1600
mataram_d2d,bench_rx_latency_cycles,6
mataram_d2d,bench_tx_flits_per_1700,1600
mataram_d2d,bench_tx_latency_cycles,6
mataram_d2d,cell_area_um2,6577.48
mataram_d2d,core_area_um2,126700
mataram_d2d,die_area_um2,128869
mataram_d2d,excepted_endpoints,1815
mataram_d2d,exceptions,19
mataram_d2d,hold_slack_ns,0.003976
mataram_d2d,max_delays_ns,12.823
mataram_d2d,period_ns,0.941176
mataram_d2d,power_mw,285.421
mataram_d2d,setup_slack_ns,0.005615
mataram_d2d,synth_cells,20154
mataram_d2d,timed_endpoints,35528
mataram_d2d,wire_length_um,521759
