name,figure,value
pollux_rob,bench_burst_rate,1
pollux_rob,bench_burst_rate_overall,0.9453
pollux_rob,bench_cycles,7280
pollux_rob,bench_gap_expiry_cycles,382
pollux_rob,bench_ingress_rate,1
pollux_rob,bench_latency_max,17
pollux_rob,bench_random_ambiguous,0
pollux_rob,bench_random_descriptors,5006
pollux_rob,bench_random_duplicates,210
pollux_rob,bench_random_gap_skips,1190
pollux_rob,bench_random_losses,76
pollux_rob,bench_window_end_ns,5620.3
pollux_rob,bench_window_start_ns,2204.3
pollux_rob,cell_area_um2,10105
pollux_rob,core_area_um2,206750
pollux_rob,die_area_um2,207787
pollux_rob,excepted_endpoints,426
pollux_rob,exceptions,15
pollux_rob,hold_slack_ns,-0.108883
pollux_rob,max_delays_ns,10.8333
pollux_rob,period_ns,0.8333
pollux_rob,power_mw,388.327
pollux_rob,setup_slack_ns,-0.289141
pollux_rob,synth_cells,33733
pollux_rob,timed_endpoints,100813
pollux_rob,wire_length_um,1.12035e+06
rob_partition,bench_cycles,7280
rob_partition,bench_ingress_rate,1
rob_partition,bench_window_end_ns,5620.3
rob_partition,bench_window_start_ns,2204.3
rob_partition,cell_area_um2,8670.99
rob_partition,core_area_um2,18270.5
rob_partition,die_area_um2,19530.2
rob_partition,excepted_endpoints,4
rob_partition,exceptions,6
rob_partition,hold_slack_ns,0.001546
rob_partition,period_ns,0.8333
rob_partition,power_mw,44.9626
rob_partition,setup_slack_ns,-0.003349
rob_partition,synth_cells,47144
rob_partition,timed_endpoints,37254
rob_partition,wire_length_um,324359
