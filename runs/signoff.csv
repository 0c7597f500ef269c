name,figure,value
cioa,bench_cycles,2631
cioa,bench_rx_lane_clocks_per_line,2.412
cioa,bench_tx_lane_clocks_per_line,2.5
cioa,cell_area_um2,14643.7
cioa,core_area_um2,34437.4
cioa,die_area_um2,36156.7
cioa,excepted_endpoints,3232
cioa,exceptions,19
cioa,hold_slack_ns,0.006344
cioa,max_delays_ns,0.8
cioa,multicycles,2
cioa,period_ns,0.888
cioa,power_mw,100.03
cioa,setup_slack_ns,0.009967
cioa,synth_cells,72572
cioa,timed_endpoints,86432
cioa,wire_length_um,1.03824e+06
