name,figure,value
comber_rxo,bench_backlog_rate_pct,100
comber_rxo,bench_bank_share_rate_pct,100
comber_rxo,bench_cycles,24929
comber_rxo,bench_idle_end_ns,26722
comber_rxo,bench_idle_start_ns,24370
comber_rxo,bench_ingress_stall_cycles,0
comber_rxo,bench_interleave2_drain_pct,100
comber_rxo,bench_interleave2_rate_pct,100
comber_rxo,bench_interleave3_drain_pct,100
comber_rxo,bench_interleave3_rate_pct,100
comber_rxo,bench_interleave_random_drain_pct,100
comber_rxo,bench_interleave_rare_rate_pct,100
comber_rxo,bench_release_rate_pct,100
comber_rxo,bench_single_queue_drain_pct,100
comber_rxo,bench_single_queue_rate_pct,100
comber_rxo,bench_throttle_head_taken_after_oldest,16386
comber_rxo,bench_throttle_taken_after_oldest,16387
comber_rxo,bench_workload_end_ns,24359
comber_rxo,bench_workload_start_ns,5244
comber_rxo,cell_area_um2,17792.1
comber_rxo,core_area_um2,47515.1
comber_rxo,die_area_um2,48469.6
comber_rxo,excepted_endpoints,1788
comber_rxo,exceptions,15
comber_rxo,hold_slack_ns,-0.010506
comber_rxo,max_delays_ns,1.176
comber_rxo,period_ns,1.176
comber_rxo,power_mw,92.6168
comber_rxo,setup_slack_ns,-0.024827
comber_rxo,synth_cells,125616
comber_rxo,timed_endpoints,57559
comber_rxo,wire_length_um,1.14557e+06
