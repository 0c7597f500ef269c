# Functional mode (ps, fF)

# core_clk, 1.125 GHz
create_clock -name core_clk -period 888 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ctrl_clk, every second core_clk pulse, taken at the divider's clock gate.
# The gate passes whole pulses, so ctrl_clk is high for 444 ps of 1776. The
# layout may resize the gate, so it is found by its output pin alone.
set ctrl_clock_pin [get_pins u_clock_div.*/GCLK]
create_generated_clock -name ctrl_clk -source [get_ports core_clk] -edges {1 2 5} $ctrl_clock_pin
set_clock_uncertainty -setup 50 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 10 [get_clocks ctrl_clk]

create_generated_clock -name ctrl_clk_out -source $ctrl_clock_pin -master_clock ctrl_clk -divide_by 1 [get_ports ctrl_clk_out]
set_clock_uncertainty -setup 50 [get_clocks ctrl_clk_out]
set_clock_uncertainty -hold 10 [get_clocks ctrl_clk_out]

# rx_clk0 to rx_clk3, forwarded by the PHY
foreach group {0 1 2 3} {
  create_clock -name rx_clk$group -period 1000 [get_ports "rx_clk[$group]"]
}
set_clock_uncertainty -setup 30 [get_clocks rx_clk*]
set_clock_uncertainty -hold 10 [get_clocks rx_clk*]

# tx_clk and the forwarded clocks. Each forwarded clock leaves through a
# rising-edge flop, a falling-edge flop and an XNOR, as its group's data do,
# and its latency is traced through them. The edges are named because the
# XNOR is not unate: with -divide_by 1 the timer would also take a rise of
# the port from tx_clk's fall through the falling-edge flop.
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
foreach group {0 1 2 3} {
  create_generated_clock -name tx_fwd_clk$group -source [get_ports tx_clk] -edges {1 2 3} [get_ports "tx_fwd_clk[$group]"]
}
set_clock_uncertainty -setup 30 [get_clocks {tx_clk tx_fwd_clk*}]
set_clock_uncertainty -hold 10 [get_clocks {tx_clk tx_fwd_clk*}]

# Hold the test inputs in functional operation. test_mode is unread, and
# scan_en at 0 leaves the ctrl_clk gate to the divider.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/cioa_common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ctrl_reference [at_mean_arrival ctrl_clk]

# AXI4 slave on core_clk
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$core_reference -max 400 $axi_inputs
set_input_delay {*}$core_reference -min 0 $axi_inputs
set_output_delay {*}$core_reference -max 400 $axi_outputs
set_output_delay {*}$core_reference -min 0 $axi_outputs

# AXI4-Lite on ctrl_clk
set csr_inputs [get_ports csr_* -filter "direction == input"]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$ctrl_reference -max 800 $csr_inputs
set_input_delay {*}$ctrl_reference -min 0 $csr_inputs
set_output_delay {*}$ctrl_reference -max 800 $csr_outputs
set_output_delay {*}$ctrl_reference -min 0 $csr_outputs

# The csr ready, valid and interrupt outputs are held low through ctrl_hold,
# which the synchronized core reset and the divider's hold register make on
# core_clk. The reset raises it while the master is itself in reset, and hold
# lowers it at a ctrl_clk edge whose registers are reset, so the outputs are
# low on both sides of it, and the next edge at which the master samples
# comes one ctrl_clk period later: multicycle 2 for setup from the launching
# core_clk edge, and hold kept at its default. The testbench asserts in
# every run that these outputs are low from the third core_clk edge of a
# core reset, and at the first two ctrl_clk_out edges after the power-on
# release.
set ctrl_hold_sources [get_cells {u_core_reset_sync.sync_out* u_clock_div.hold$*}]
set_multicycle_path 2 -setup -start -from $ctrl_hold_sources -to $csr_outputs
set_multicycle_path 1 -hold -start -from $ctrl_hold_sources -to $csr_outputs

# RX lanes: data stable from 150 ps before to 150 ps after each edge of its
# group's clock at the pins
foreach group {0 1 2 3} {
  set lanes [get_ports "rx_data[[expr {32 * $group + 31}]:[expr {32 * $group}]]"]
  set_input_delay -clock rx_clk$group -max 350 $lanes
  set_input_delay -clock rx_clk$group -min 150 $lanes
  set_input_delay -clock rx_clk$group -clock_fall -max 350 -add_delay $lanes
  set_input_delay -clock rx_clk$group -clock_fall -min 150 -add_delay $lanes
}

# TX lanes: every bit changes within 60 ps of its forwarded edge at the pins
foreach group {0 1 2 3} {
  set lanes [get_ports "tx_data[[expr {32 * $group + 31}]:[expr {32 * $group}]]"]
  set_output_delay -clock tx_fwd_clk$group -max -60 $lanes
  set_output_delay -clock tx_fwd_clk$group -min 60 $lanes
  set_output_delay -clock tx_fwd_clk$group -clock_fall -max -60 -add_delay $lanes
  set_output_delay -clock tx_fwd_clk$group -clock_fall -min 60 -add_delay $lanes
}

# A bit and its forwarded edge are launched by the same tx_clk edge, so each
# bit is compared with that edge itself: multicycle 0 for setup and -1 for
# hold. Bits that change at the other edge keep the default half period. The
# testbench asserts in every run that each group's data changes only with an
# edge of its forwarded clock.
foreach edge {rise fall} {
  foreach group {0 1 2 3} {
    set_multicycle_path 0 -setup -${edge}_from [get_clocks tx_clk] -${edge}_to [get_clocks tx_fwd_clk$group]
    set_multicycle_path -1 -hold -${edge}_from [get_clocks tx_clk] -${edge}_to [get_clocks tx_fwd_clk$group]
  }
}

# Scan ports carry nothing in this mode, and no port budget applies to them
# here. They are bounded like the asynchronous inputs, which keeps the first
# SI pins and the scan outputs timed.
set_max_delay 800 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 800 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]
