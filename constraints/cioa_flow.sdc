# Layout flow constraints (ps, fF)

# The layout flow reads this file, sign-off reads the two modes. It is the
# functional mode with scan_en left free and the scan ports given budgets,
# so that the flow's repairs also see the scan_en buffer tree and pad hold on
# the shift paths. Both are hidden by the case analysis of the functional
# mode, and no repair runs in shift mode.
source constraints/cioa_func.sdc

# Free scan_en. It has no input delay, so its tree is repaired for slew,
# capacitance and fanout, and the SE pins carry no timing check. It also
# reaches the ctrl_clk gate, but ctrl_clk is defined at the gate's output,
# so the ctrl registers stay on ctrl_clk alone.
unset_case_analysis [get_ports scan_en]

# Scan ports on the clock of their chain, with hold checked against the mean
# arrival as in shift mode. Chains 0 to 14 shift on core_clk, 15 to 18 on
# rx_clk0 to rx_clk3, 19 on tx_clk. The late budget is kept small because a
# lane chain starts on a falling-edge flop, which has half a period here but
# 5 ns on the tester.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set scan_clocks [concat [lrepeat 15 core_clk] rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk]
foreach clock [lsort -unique $scan_clocks] {
  set references($clock) [at_mean_arrival $clock]
}
for {set chain 0} {$chain < 20} {incr chain} {
  set reference $references([lindex $scan_clocks $chain])
  set_input_delay {*}$reference -max 100 [get_ports "scan_in[$chain]"]
  set_input_delay {*}$reference -min 0 [get_ports "scan_in[$chain]"]
  set_output_delay {*}$reference -max 400 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$reference -min 0 [get_ports "scan_out[$chain]"]
}

# Shift mode times the csr inputs from core_clk's mean arrival, and their
# registers take core_clk through the ctrl_clk gate, about 40 ps after it.
# Add that hold budget, so that the repairs pad it too. In r68 five csr
# inputs missed it by up to 3.8 ps in shift mode at FF.
set_input_delay {*}[at_mean_arrival core_clk] -min 0 -add_delay [get_ports csr_* -filter "direction == input"]
