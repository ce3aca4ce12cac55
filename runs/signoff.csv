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
penistone_ftx,bench_starting_links_5_first_word_latency_cycles,21
penistone_ftx,bench_starting_links_7_first_word_latency_cycles,23
penistone_ftx,bench_throughput_64_65_beats_per_cycle,1
penistone_ftx,bench_throughput_beats_per_cycle,1
penistone_ftx,cell_area_um2,10795.2
penistone_ftx,core_area_um2,26587.4
penistone_ftx,die_area_um2,27316.6
penistone_ftx,excepted_endpoints,238
penistone_ftx,exceptions,24
penistone_ftx,hold_slack_ns,0.006352
penistone_ftx,max_delays_ns,11.9091
penistone_ftx,period_ns,1
penistone_ftx,power_mw,74.0039
penistone_ftx,setup_slack_ns,0.059767
penistone_ftx,synth_cells,49875
penistone_ftx,timed_endpoints,78612
penistone_ftx,wire_length_um,670677
penistone_ftx_eco,bench_alternating_16_byte_6_links_beats_per_cycle,0.5563
penistone_ftx_eco,bench_alternating_16_byte_8_links_beats_per_cycle,0.555
penistone_ftx_eco,bench_alternating_32_byte_6_links_beats_per_cycle,0.5525
penistone_ftx_eco,bench_alternating_32_byte_8_links_beats_per_cycle,0.5563
penistone_ftx_eco,bench_busy_end_ns,5046.5
penistone_ftx_eco,bench_busy_start_ns,3046.5
penistone_ftx_eco,bench_first_word_latency_cycles,19
penistone_ftx_eco,bench_idle_end_ns,7810.5
penistone_ftx_eco,bench_idle_start_ns,5811
penistone_ftx_eco,bench_new_context_32_byte_6_links_beats_per_cycle,0.4975
penistone_ftx_eco,bench_new_context_32_byte_8_links_beats_per_cycle,0.5
penistone_ftx_eco,bench_random_first_word_latency_cycles,19
penistone_ftx_eco,bench_random_short_6_links_beats_per_cycle,0.5124
penistone_ftx_eco,bench_random_short_8_links_beats_per_cycle,0.5144
penistone_ftx_eco,bench_starting_links_5_first_word_latency_cycles,21
penistone_ftx_eco,bench_starting_links_7_first_word_latency_cycles,23
penistone_ftx_eco,bench_throughput_64_65_beats_per_cycle,1
penistone_ftx_eco,bench_throughput_beats_per_cycle,1
penistone_ftx_eco,cell_area_um2,10812.2
penistone_ftx_eco,core_area_um2,26587.4
penistone_ftx_eco,die_area_um2,27316.6
penistone_ftx_eco,excepted_endpoints,238
penistone_ftx_eco,exceptions,24
penistone_ftx_eco,hold_slack_ns,0.001857
penistone_ftx_eco,max_delays_ns,11.9091
penistone_ftx_eco,period_ns,1
penistone_ftx_eco,power_mw,74.0199
penistone_ftx_eco,setup_slack_ns,0.061451
penistone_ftx_eco,synth_cells,50412
penistone_ftx_eco,timed_endpoints,78640
penistone_ftx_eco,wire_length_um,671907
