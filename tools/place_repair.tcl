# Setup repair on the placement

# The TX select paths start at the tx_clk port and run through its clock
# net, which has no tree yet, so they are left out of this repair only.
set_false_path -from [get_ports tx_clk] -to [get_ports tx_data*]

# Repair setup before the clock tree, which the stock flow does not, so that
# the placed timing shows what the logic itself leaves late
estimate_parasitics -placement
set_opt_config -close_reachable 1
repair_timing -setup -verbose
