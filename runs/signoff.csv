name,figure,value
alcyone_part,bench_backpressure_stall_cycles,238
alcyone_part,bench_bist_cycles,5135
alcyone_part,bench_channel_latency_cycles,134
alcyone_part,bench_channel_pass_cycles,4230
alcyone_part,bench_data_beats_per_cycle,1
alcyone_part,bench_data_end_ns,5416
alcyone_part,bench_data_start_ns,3728
alcyone_part,bench_drain_gap_cycles,133
alcyone_part,bench_idle_end_ns,20419
alcyone_part,bench_idle_start_ns,19547
alcyone_part,bench_overlap_bist_cycles,5687
alcyone_part,bench_reset_release_cycles,13
alcyone_part,bench_ring_release_cycles,3
alcyone_part,bench_vector_latency_cycles,38
alcyone_part,cell_area_um2,33617.4
alcyone_part,core_area_um2,62495.7
alcyone_part,die_area_um2,62495.7
alcyone_part,excepted_endpoints,32
alcyone_part,exceptions,12
alcyone_part,hold_slack_ns,0.012366
alcyone_part,max_delays_ns,0.851
alcyone_part,period_ns,0.851
alcyone_part,power_mw,160.692
alcyone_part,setup_slack_ns,0.030425
alcyone_part,synth_cells,186243
alcyone_part,timed_endpoints,249308
alcyone_part,wire_length_um,1.37894e+06
alcyone_top,bench_backpressure_stall_cycles,238
alcyone_top,bench_bist_cycles,5135
alcyone_top,bench_channel_latency_cycles,134
alcyone_top,bench_channel_pass_cycles,4230
alcyone_top,bench_data_beats_per_cycle,1
alcyone_top,bench_data_end_ns,5416
alcyone_top,bench_data_start_ns,3728
alcyone_top,bench_drain_gap_cycles,133
alcyone_top,bench_idle_end_ns,20419
alcyone_top,bench_idle_start_ns,19547
alcyone_top,bench_overlap_bist_cycles,5687
alcyone_top,bench_reset_release_cycles,13
alcyone_top,bench_ring_release_cycles,3
alcyone_top,bench_vector_latency_cycles,38
alcyone_top,cell_area_um2,6946.93
alcyone_top,core_area_um2,290535
alcyone_top,die_area_um2,290535
alcyone_top,excepted_endpoints,134
alcyone_top,exceptions,15
alcyone_top,hold_slack_ns,0.011769
alcyone_top,max_delays_ns,0.851
alcyone_top,period_ns,0.851
alcyone_top,power_mw,672.919
alcyone_top,setup_slack_ns,0.024784
alcyone_top,synth_cells,38271
alcyone_top,timed_endpoints,66767
alcyone_top,wire_length_um,616289
