name,figure,value
cioa,bench_cycles,2614
cioa,bench_rx_lane_clocks_per_line,2.4
cioa,bench_tx_lane_clocks_per_line,2.5
cioa,cell_area_um2,14540.8
cioa,core_area_um2,34437.4
cioa,die_area_um2,36156.7
cioa,hold_slack_ns,0.003123
cioa,period_ns,0.888
cioa,power_mw,205.955
cioa,setup_slack_ns,0.012085
cioa,synth_cells,71031
cioa,wire_length_um,922125
