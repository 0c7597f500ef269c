# Shared by every mode (ps, fF)

# Drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register files have only a typical view. Their delays take 47% for
# the corner, each way, the specification's typical-view allowance (the kit's
# DFFHQNx1 clock to output slows by 1.47 from TT to SS), with the 5% for
# variation on top: 1.47 x 1.05 late and 0.53 x 0.95 early.
set_timing_derate -early -cell_delay 0.5035 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.5435 [get_lib_cells */fakeregfile_*]

# Asynchronous inputs. Each reset and phy_link_up enters through its own
# synchronizers, so only the wire to the first stage is bounded and hold
# has no meaning.
set asynchronous_inputs [get_ports {core_rst_n ctrl_rst_n rx_rst_n tx_rst_n phy_link_up}]
set_max_delay 800 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# Lane crossings. Every path between core_clk and a lane clock ends in a
# synchronizer or in FIFO words that a synchronized pointer qualifies, so
# each is bounded to less than either period and hold has no meaning.
foreach lane_clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $lane_clock]
  set_max_delay 800 -ignore_clock_latency -from [get_clocks $lane_clock] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $lane_clock]
  set_false_path -hold -from [get_clocks $lane_clock] -to [get_clocks core_clk]
}
