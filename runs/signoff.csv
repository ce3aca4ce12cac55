name,figure,value
penistone_ftx,bench_alternating_16_byte_6_links_beats_per_cycle,0.5563
penistone_ftx,bench_alternating_16_byte_8_links_beats_per_cycle,0.555
penistone_ftx,bench_alternating_32_byte_6_links_beats_per_cycle,0.5525
penistone_ftx,bench_alternating_32_byte_8_links_beats_per_cycle,0.5563
penistone_ftx,bench_busy_end_ns,5046.5
penistone_ftx,bench_busy_start_ns,3046.5
penistone_ftx,bench_first_word_latency_cycles,19
penistone_ftx,bench_idle_end_ns,7810.5
penistone_ftx,bench_idle_start_ns,5811
penistone_ftx,bench_new_context_32_byte_6_links_beats_per_cycle,0.4975
penistone_ftx,bench_new_context_32_byte_8_links_beats_per_cycle,0.5
penistone_ftx,bench_random_first_word_latency_cycles,19
penistone_ftx,bench_random_short_6_links_beats_per_cycle,0.5124
penistone_ftx,bench_random_short_8_links_beats_per_cycle,0.5144
penistone_ftx,bench_throughput_64_65_beats_per_cycle,1
penistone_ftx,bench_throughput_beats_per_cycle,1
penistone_ftx,cell_area_um2,10789.9
penistone_ftx,core_area_um2,26587.4
penistone_ftx,die_area_um2,27316.6
penistone_ftx,excepted_endpoints,238
penistone_ftx,exceptions,24
penistone_ftx,hold_slack_ns,0.001979
penistone_ftx,max_delays_ns,11.9091
penistone_ftx,period_ns,1
penistone_ftx,power_mw,73.9687
penistone_ftx,setup_slack_ns,0.061284
penistone_ftx,synth_cells,49959
penistone_ftx,timed_endpoints,78544
penistone_ftx,wire_length_um,670133
