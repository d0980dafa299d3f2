name,figure,value
mkv_lane,bench_cycles,6397
mkv_lane,bench_hit_checks,8000
mkv_lane,bench_hit_cycles,4000
mkv_lane,bench_hit_latency_cycles,9
mkv_lane,bench_random_qp_checks_per_cycle_x1000,1986
mkv_lane,bench_random_qp_hits_per_cycle_x1000,1982
mkv_lane,bench_random_qp_loss_permille,8
mkv_lane,bench_random_qp_ready_low_permille,8
mkv_lane,bench_refill_latency_cycles,6
mkv_lane,cell_area_um2,4148.37
mkv_lane,core_area_um2,9047.53
mkv_lane,die_area_um2,9254.92
mkv_lane,excepted_endpoints,204
mkv_lane,exceptions,14
mkv_lane,hold_slack_ns,0.009318
mkv_lane,max_delays_ns,28.114
mkv_lane,period_ns,0.888
mkv_lane,power_mw,43.6096
mkv_lane,setup_slack_ns,0.000344
mkv_lane,synth_cells,24315
mkv_lane,timed_endpoints,22628
mkv_lane,wire_length_um,191758
mkv_top,bench_cycles,6397
mkv_top,bench_hit_checks,8000
mkv_top,bench_hit_cycles,4000
mkv_top,bench_hit_latency_cycles,9
mkv_top,bench_random_qp_checks_per_cycle_x1000,1986
mkv_top,bench_random_qp_hits_per_cycle_x1000,1982
mkv_top,bench_random_qp_loss_permille,8
mkv_top,bench_random_qp_ready_low_permille,8
mkv_top,bench_refill_latency_cycles,6
mkv_top,cell_area_um2,9580.5
mkv_top,core_area_um2,67385.3
mkv_top,die_area_um2,67955.6
mkv_top,excepted_endpoints,224
mkv_top,exceptions,15
mkv_top,hit_throughput_gchecks_per_s,2.25225
mkv_top,hold_slack_ns,0.003626
mkv_top,max_delays_ns,10.888
mkv_top,period_ns,0.888
mkv_top,power_mw,249.773
mkv_top,setup_slack_ns,0.001586
mkv_top,synth_cells,45730
mkv_top,timed_endpoints,64494
mkv_top,wire_length_um,950695
