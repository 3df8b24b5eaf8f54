name,figure,value
mlrx_link,bench_ack_latency_ns,12.65
mlrx_link,bench_release_pct,98.8
mlrx_link,bench_reset_core_ack_latency_ns,12.814
mlrx_link,bench_short_idle_cycles_between_packets,26
mlrx_link,bench_short_idle_cycles_within_packets,2
mlrx_link,bench_short_link0_words_per_cycle,1
mlrx_link,bench_short_link1_words_per_cycle,1
mlrx_link,bench_short_release_pct,96.5
mlrx_link,bench_short_write_words_per_cycle,2
mlrx_link,bench_upper_pages_fewest_free,50
mlrx_link,bench_upper_pages_rounds,24
mlrx_link,bench_workload_idle_cycles_between_packets,2
mlrx_link,bench_workload_idle_cycles_within_packets,63
mlrx_link,bench_workload_waiting_pct,70.4
mlrx_link,bench_workload_words_per_cycle,0.685
mlrx_link,cell_area_um2,4964.13
mlrx_link,core_area_um2,7934.96
mlrx_link,die_area_um2,8135.81
mlrx_link,excepted_endpoints,312
mlrx_link,exceptions,17
mlrx_link,hold_slack_ns,0.006846
mlrx_link,max_delays_ns,0.941
mlrx_link,period_ns,0.941
mlrx_link,power_mw,2.56014
mlrx_link,setup_slack_ns,0.005706
mlrx_link,synth_cells,26724
mlrx_link,timed_endpoints,39180
mlrx_link,wire_length_um,207889
mlrx_top,bench_ack_latency_ns,12.872
mlrx_top,bench_release_pct,98.4
mlrx_top,bench_reset_core_ack_latency_ns,12.835
mlrx_top,bench_short_idle_cycles_between_packets,31
mlrx_top,bench_short_idle_cycles_within_packets,4
mlrx_top,bench_short_link0_words_per_cycle,1
mlrx_top,bench_short_link1_words_per_cycle,1
mlrx_top,bench_short_release_pct,95.6
mlrx_top,bench_short_write_words_per_cycle,2
mlrx_top,bench_workload_idle_cycles_between_packets,6
mlrx_top,bench_workload_idle_cycles_within_packets,84
mlrx_top,bench_workload_waiting_pct,77.8
mlrx_top,bench_workload_words_per_cycle,0.766
mlrx_top,cell_area_um2,10041.4
mlrx_top,core_area_um2,74008.5
mlrx_top,die_area_um2,76440
mlrx_top,excepted_endpoints,608
mlrx_top,exceptions,15
mlrx_top,hold_slack_ns,0.002648
mlrx_top,max_delays_ns,0.941
mlrx_top,period_ns,0.941
mlrx_top,power_mw,99.7713
mlrx_top,setup_slack_ns,-0.0107
mlrx_top,synth_cells,51516
mlrx_top,timed_endpoints,81745
mlrx_top,wire_length_um,821266
