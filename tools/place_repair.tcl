# Setup repair on the placement

# The TX output paths are timed against the forwarded clocks, whose
# latency comes from the launch tree built with the clock trees, so they are
# left out of this repair only.
set_false_path -from [get_clocks tx_clk] -to [get_ports tx_data*]

# Repair setup before the clock tree, which the stock flow does not, so that
# the placed timing shows what the logic itself leaves late
estimate_parasitics -placement
set_opt_config -close_reachable 1
repair_timing -setup -verbose
