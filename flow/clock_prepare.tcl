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

# Find the ctrl_clk gate from the clock's source and move it beside the
# core_clk pin, where the tree starts. The tree builder then hangs it on a
# core_clk net near the pin and balances the ctrl registers under it against
# the core registers. Placed by its data, the old divider stood 230 um from
# the pin in r14, and ctrl_clk reached its registers at 586 to 680 ps.
set block [ord::get_db_block]
set ctrl_source [lindex [get_property [get_clocks ctrl_clk] sources] 0]
set ::ctrl_gate [get_full_name [get_cells -of_objects $ctrl_source]]
set gate_inst [$block findInst $::ctrl_gate]
if {$gate_inst eq "NULL" || ![string match ICG* [[$gate_inst getMaster] getName]]} {
  utl::error FLW 940 "ctrl_clk's source $::ctrl_gate is not a clock gate."
}
set clock_pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
$gate_inst setLocation [expr {[$clock_pin_box xMax] + 4 * [$block getDbUnitsPerMicron]}] [$clock_pin_box yMin]
detailed_placement
puts "Clock tree: ctrl_clk gate $::ctrl_gate moved beside the core_clk pin"
source [file join [file dirname [info script]] tx_clock.tcl]
