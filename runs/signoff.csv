name,figure,value
pollux_rob,bench_burst_rate,1
pollux_rob,bench_burst_rate_overall,0.9428
pollux_rob,bench_cycles,7280
pollux_rob,bench_gap_expiry_cycles,381
pollux_rob,bench_ingress_rate,1
pollux_rob,bench_latency_max,17
pollux_rob,bench_random_ambiguous,0
pollux_rob,bench_random_descriptors,5005
pollux_rob,bench_random_duplicates,238
pollux_rob,bench_random_gap_skips,1182
pollux_rob,bench_random_losses,71
pollux_rob,bench_reorder_expiry_cycles,461
pollux_rob,bench_stall_expiry_cycles,264
pollux_rob,bench_stream_expiry_cycles,64
pollux_rob,bench_stream_stall_expiry_cycles,67
pollux_rob,bench_window_end_ns,5620.3
pollux_rob,bench_window_start_ns,2204.3
pollux_rob,cell_area_um2,10122.3
pollux_rob,core_area_um2,214938
pollux_rob,die_area_um2,215989
pollux_rob,excepted_endpoints,426
pollux_rob,exceptions,15
pollux_rob,hold_slack_ns,-0.225076
pollux_rob,max_delays_ns,10.8333
pollux_rob,period_ns,0.8333
pollux_rob,power_mw,386.475
pollux_rob,setup_slack_ns,-0.299087
pollux_rob,synth_cells,33882
pollux_rob,timed_endpoints,96063
pollux_rob,wire_length_um,1.11926e+06
rob_partition,bench_cycles,7280
rob_partition,bench_ingress_rate,1
rob_partition,bench_window_end_ns,5620.3
rob_partition,bench_window_start_ns,2204.3
rob_partition,cell_area_um2,8759.8
rob_partition,core_area_um2,18270.5
rob_partition,die_area_um2,19530.2
rob_partition,excepted_endpoints,4
rob_partition,exceptions,6
rob_partition,hold_slack_ns,0.003336
rob_partition,period_ns,0.8333
rob_partition,power_mw,45.0949
rob_partition,setup_slack_ns,0.000492
rob_partition,synth_cells,47305
rob_partition,timed_endpoints,37254
rob_partition,wire_length_um,337440
