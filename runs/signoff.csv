name,figure,value
awaji_chip,bench_fsync_to_dout_cycles,0
awaji_chip,bench_rx_channels,32
awaji_chip,bench_tx_channels,32
awaji_chip,cell_area_um2,1.33199e+06
awaji_chip,core_area_um2,5.10075e+06
awaji_chip,die_area_um2,9.1536e+06
awaji_chip,excepted_endpoints,31572
awaji_chip,exceptions,18
awaji_chip,hold_slack_ns,0.072165
awaji_chip,max_delays_ns,28.4745
awaji_chip,multicycles,3
awaji_chip,period_ns,8.4745
awaji_chip,power_mw,44.2134
awaji_chip,setup_slack_ns,0.197247
awaji_chip,synth_cells,45741
awaji_chip,timed_endpoints,118103
awaji_chip,wire_length_um,4.84942e+06
awaji_chip_125,bench_fsync_to_dout_cycles,0
awaji_chip_125,bench_rx_channels,32
awaji_chip_125,bench_tx_channels,32
awaji_chip_125,cell_area_um2,1.3436e+06
awaji_chip_125,core_area_um2,5.10075e+06
awaji_chip_125,die_area_um2,9.1536e+06
awaji_chip_125,excepted_endpoints,31662
awaji_chip_125,exceptions,18
awaji_chip_125,hold_slack_ns,0.075344
awaji_chip_125,max_delays_ns,28
awaji_chip_125,multicycles,3
awaji_chip_125,period_ns,8
awaji_chip_125,power_mw,16.49
awaji_chip_125,setup_slack_ns,0.18591
awaji_chip_125,synth_cells,42936
awaji_chip_125,timed_endpoints,118975
awaji_chip_125,wire_length_um,5.17732e+06
awaji_chip_eco,bench_fsync_to_dout_cycles,0
awaji_chip_eco,bench_rx_channels,32
awaji_chip_eco,bench_tx_channels,32
awaji_chip_eco,cell_area_um2,1.33199e+06
awaji_chip_eco,core_area_um2,5.10075e+06
awaji_chip_eco,die_area_um2,9.1536e+06
awaji_chip_eco,eco_cells_added,0
awaji_chip_eco,eco_cells_moved,0
awaji_chip_eco,eco_nets_rerouted,57
awaji_chip_eco,excepted_endpoints,31574
awaji_chip_eco,exceptions,18
awaji_chip_eco,hold_slack_ns,0.072165
awaji_chip_eco,max_delays_ns,28.4745
awaji_chip_eco,multicycles,3
awaji_chip_eco,period_ns,8.4745
awaji_chip_eco,power_mw,44.2276
awaji_chip_eco,setup_slack_ns,0.197247
awaji_chip_eco,synth_cells,45759
awaji_chip_eco,timed_endpoints,118112
awaji_chip_eco,wire_length_um,4.85596e+06
