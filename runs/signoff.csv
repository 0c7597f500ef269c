name,figure,value
cioa,bench_cycles,2614
cioa,bench_rx_lane_clocks_per_line,2.4
cioa,bench_tx_lane_clocks_per_line,2.5
cioa,cell_area_um2,14524.7
cioa,core_area_um2,34437.4
cioa,die_area_um2,36156.7
cioa,excepted_endpoints,3220
cioa,exceptions,17
cioa,hold_slack_ns,0.002435
cioa,max_delays_ns,0.8
cioa,multicycles,-1
cioa,period_ns,0.888
cioa,power_mw,98.9755
cioa,setup_slack_ns,0.010872
cioa,synth_cells,72136
cioa,timed_endpoints,86180
cioa,wire_length_um,957588
