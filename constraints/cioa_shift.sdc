# Scan shift mode (ps, fF)

# Every clock port at the tester's 100 MHz. scan_en holds the ctrl_clk gate
# open, so core_clk reaches the ctrl registers and ctrl_clk_out and ctrl_clk
# is not created.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_generated_clock -name ctrl_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports ctrl_clk_out]
set_clock_uncertainty -setup 50 [get_clocks ctrl_clk_out]
set_clock_uncertainty -hold 10 [get_clocks ctrl_clk_out]

foreach group {0 1 2 3} {
  create_clock -name rx_clk$group -period 10000 [get_ports "rx_clk[$group]"]
}
set_clock_uncertainty -setup 30 [get_clocks rx_clk*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk*]

# Each forwarded clock is traced through its launch flops, with its edges
# named as in the functional mode
create_clock -name tx_clk -period 10000 [get_ports tx_clk]
foreach group {0 1 2 3} {
  create_generated_clock -name tx_fwd_clk$group -source [get_ports tx_clk] -edges {1 2 3} [get_ports "tx_fwd_clk[$group]"]
}
set_clock_uncertainty -setup 30 [get_clocks {tx_clk tx_fwd_clk*}]
set_clock_uncertainty -hold 10 [get_clocks {tx_clk tx_fwd_clk*}]

# Hold the test inputs for shifting. test_mode is unread.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# With scan_en at 1 the RX capture flops load SI, so rx_data never reaches
# them in this mode. The case analysis leaves the cells' unconditional D check
# in place, so the paths from the pins to D are made false: held against the
# tester's zero minimum delay, they would ask for hold padding that the
# functional window cannot take. SI keeps its setup and hold checks.
set rx_capture_data [get_pins {u_rx_lane*.rise_capture*/D u_rx_lane*.fall_capture*/D}]
set_false_path -from [get_ports rx_data*] -to $rx_capture_data

source constraints/cioa_common.sdc

# Tester budget: every data port within 4.0 ns of its shift clock edge,
# counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set core_inputs [get_ports {axi_* csr_*} -filter "direction == input"]
set core_outputs [get_ports {axi_* csr_*} -filter "direction == output"]
set_input_delay {*}$core_reference -max 4000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

set references(core_clk) $core_reference
foreach group {0 1 2 3} {
  set lanes [get_ports "rx_data[[expr {32 * $group + 31}]:[expr {32 * $group}]]"]
  set references(rx_clk$group) [at_mean_arrival rx_clk$group]
  set_input_delay {*}$references(rx_clk$group) -max 4000 $lanes
  set_input_delay {*}$references(rx_clk$group) -min 0 $lanes
}

set tx_reference [at_mean_arrival tx_clk]
set references(tx_clk) $tx_reference
set_output_delay {*}$tx_reference -max 4000 [get_ports tx_data*]
set_output_delay {*}$tx_reference -min 0 [get_ports tx_data*]

# Chains 0 to 14 shift on core_clk, 15 to 18 on rx_clk0 to rx_clk3, 19 on
# tx_clk. Each clock's mean arrival is measured once: each measurement walks
# the whole tree, and reading this file took 422 s on r17 with one a chain.
set scan_clocks [concat [lrepeat 15 core_clk] rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk]
for {set chain 0} {$chain < 20} {incr chain} {
  set reference $references([lindex $scan_clocks $chain])
  set_input_delay {*}$reference -max 4000 [get_ports "scan_in[$chain]"]
  set_input_delay {*}$reference -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$reference -max 4000 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$reference -min 0 [get_ports "scan_out[$chain]"]
}
