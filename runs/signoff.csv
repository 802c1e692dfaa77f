name,figure,value
fog_chip,bench_dac_word_delay_max_cycles,27.4
fog_chip,bench_dac_word_delay_max_ns,228.4
fog_chip,bench_edge_displacement_cycles,25
fog_chip,bench_host_reset_first_edge,26
fog_chip,bench_host_reset_phases,11
fog_chip,bench_loop_latency_cycles,13
fog_chip,bench_model_states_peak,81
fog_chip,bench_sample_rate_msps,100
fog_chip,bench_samples_lost,0
fog_chip,cell_area_um2,1.05251e+06
fog_chip,core_area_um2,5.09861e+06
fog_chip,die_area_um2,9.12342e+06
fog_chip,excepted_endpoints,1332
fog_chip,exceptions,19
fog_chip,hold_slack_ns,0.054884
fog_chip,max_delays_ns,8.333
fog_chip,period_ns,8.333
fog_chip,power_mw,54.8235
fog_chip,setup_slack_ns,0.649115
fog_chip,synth_cells,44502
fog_chip,timed_endpoints,113068
fog_chip,wire_length_um,5.49328e+06
fog_chip-eco,bench_dac_word_delay_max_cycles,27.4
fog_chip-eco,bench_dac_word_delay_max_ns,228.4
fog_chip-eco,bench_edge_displacement_cycles,25
fog_chip-eco,bench_host_reset_first_edge,26
fog_chip-eco,bench_host_reset_phases,11
fog_chip-eco,bench_loop_latency_cycles,13
fog_chip-eco,bench_model_states_peak,81
fog_chip-eco,bench_sample_rate_msps,100
fog_chip-eco,bench_samples_lost,0
fog_chip-eco,cell_area_um2,1.0529e+06
fog_chip-eco,core_area_um2,5.09861e+06
fog_chip-eco,die_area_um2,9.12342e+06
fog_chip-eco,excepted_endpoints,1300
fog_chip-eco,exceptions,19
fog_chip-eco,hold_slack_ns,0.090623
fog_chip-eco,max_delays_ns,8.333
fog_chip-eco,period_ns,8.333
fog_chip-eco,power_mw,56.202
fog_chip-eco,setup_slack_ns,0.678034
fog_chip-eco,synth_cells,44477
fog_chip-eco,timed_endpoints,112804
fog_chip-eco,wire_length_um,5.52431e+06
