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
source [file join [file dirname [info script]] tx_clock.tcl]
