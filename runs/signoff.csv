name,figure,value
comber_rxo,bench_backlog_rate_pct,100
comber_rxo,bench_bank_share_rate_pct,100
comber_rxo,bench_class_limits_fill_refusals,0
comber_rxo,bench_class_limits_head_wait_max,36
comber_rxo,bench_class_limits_held,512
comber_rxo,bench_class_limits_high_in_block,940
comber_rxo,bench_class_limits_low_in_block,624
comber_rxo,bench_class_limits_posted_peak,429
comber_rxo,bench_class_limits_posted_rate_pct,89
comber_rxo,bench_class_limits_sustained_rate_pct,98
comber_rxo,bench_class_limits_window_refusals,0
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
comber_rxo,cell_area_um2,17658
comber_rxo,core_area_um2,47515.1
comber_rxo,die_area_um2,48469.6
comber_rxo,excepted_endpoints,1788
comber_rxo,exceptions,15
comber_rxo,hold_slack_ns,0.00381
comber_rxo,max_delays_ns,1.176
comber_rxo,period_ns,1.176
comber_rxo,power_mw,92.5528
comber_rxo,setup_slack_ns,-0.01891
comber_rxo,synth_cells,125378
comber_rxo,timed_endpoints,57791
comber_rxo,wire_length_um,1.14879e+06
