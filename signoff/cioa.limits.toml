# Coherent I/O adapter: the specification's limits
kind = "block"
kit = "asap7"

# Planned size: a ceiling of twice the estimate of 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0
# The register files have only a typical view. The kit's own cells slow by
# 1.32 to 1.51 from TT to SS (DFFHQNx1 clock to output 1.47), so their SS
# delay takes at least that much, each way
typical_view_derate_percent = 47

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

[timing]
max_delay_ns = 0.8

# Functional mode clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ctrl_clk"
modes = ["func"]
period_ns = 1.776
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "ctrl_clk_out"
modes = ["func"]
period_ns = 1.776
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tx_fwd_clk*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

# Scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ctrl_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]
optional = true

[[timing.clock]]
name = "ctrl_clk_out"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.050]
optional = true

[[timing.clock]]
name = "rx_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tx_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "tx_fwd_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
optional = true

# AXI4 slave on core_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AXI4-Lite on ctrl_clk
[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# RX lanes: data stable 150 ps either side of each rx_clk edge at the pins
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.150, 0.350]
both_edges = true
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# TX lanes: every bit within 60 ps of its forwarded edge at the pins
[[timing.port]]
name = "tx_data*"
modes = ["func"]
output_ns = [0.060, -0.060]
both_edges = true
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan shift: the tester drives and samples within 40% of the shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port, drive and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Throughput, from the workload run of the testbench
[[goal]]
figure = "bench_tx_lane_clocks_per_line"
max = 2.5

[[goal]]
figure = "bench_rx_lane_clocks_per_line"
max = 2.5

# Outline at RTL freeze: the frozen netlist at 53% utilization on a 2:1
# rectangle gives a die of 266.76 by 135.54 um
[[goal]]
figure = "die_area_um2"
max = 36200
