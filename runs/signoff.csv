name,figure,value
cioa,bench_cycles,2631
cioa,bench_rx_lane_clocks_per_line,2.412
cioa,bench_tx_lane_clocks_per_line,2.5
cioa,cell_area_um2,14672.5
cioa,core_area_um2,34437.4
cioa,die_area_um2,36156.7
cioa,excepted_endpoints,3232
cioa,exceptions,19
cioa,hold_slack_ns,0.00653
cioa,max_delays_ns,0.8
cioa,multicycles,2
cioa,period_ns,0.888
cioa,power_mw,100.306
cioa,setup_slack_ns,0.006525
cioa,synth_cells,73064
cioa,timed_endpoints,86454
cioa,wire_length_um,1.04069e+06
