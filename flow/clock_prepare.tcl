# Clock tree preparation

# Estimate clock wires on M5, which has far less resistance than the
# platform's default for clock nets
set_wire_rc -clock -layer M5

# Route the clock trunks on M5 and above, as the tree is estimated. On the
# lower layers global routing put core_clk's insertion at 411 ps.
set_routing_layers -signal $::env(CIOA_SIGNAL_LAYERS) -clock $::env(CIOA_CLOCK_LAYERS)

# Take the register files' clock pins off core_clk. The tree builder would
# give them a macro tree of their own, clocked apart from the registers that
# read them. clock_finish.tcl hangs them on the register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] register file clock pins set aside"

# Take the ctrl_clk gate's clock pin off core_clk, as the register files'.
# The tree builder balances a gate's tree against the registers, and with
# the gate's 67 registers spread over the west strip it made the whole
# core_clk tree later: 252 to 335 ps at SS, skew 84 ps (r29), against 229 to
# 304 ps with the old divider. clock_finish.tcl hangs the gate on the tree.
set block [ord::get_db_block]
set ctrl_source [lindex [get_property [get_clocks ctrl_clk] sources] 0]
set ::ctrl_gate [get_full_name [get_cells -of_objects $ctrl_source]]
set gate_inst [$block findInst $::ctrl_gate]
if {$gate_inst eq "NULL" || ![string match ICG* [[$gate_inst getMaster] getName]]} {
  utl::error FLW 940 "ctrl_clk's source $::ctrl_gate is not a clock gate."
}
[$gate_inst findITerm CLK] disconnect
puts "Clock tree: ctrl_clk gate $::ctrl_gate set aside"
source [file join [file dirname [info script]] tx_clock.tcl]
