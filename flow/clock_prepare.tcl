# Clock tree preparation

# Estimate clock wires on M5, which has far less resistance than the
# platform's default for clock nets
set_wire_rc -clock -layer M5

# Route the clock trunks on M5 and above, as the tree is estimated. On the
# lower layers global routing put core_clk's insertion at 411 ps.
set_routing_layers -signal $::env(CIOA_SIGNAL_LAYERS) -clock $::env(CIOA_CLOCK_LAYERS)

# Take the register files' clock pins off core_clk. The tree builder would
# give them a macro tree of their own, clocked apart from the registers that
# read them. clock_finish.tcl hangs them on the register tree. Where a clock
# gate of the port drives the pin, the gate's clock pin is set aside in its
# place, and the gate stays on the register file's pin.
set ::macro_clock_pins {}
set macro_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
    if {$gate ne ""} {
      set iterm [$gate findITerm CLK]
      incr macro_gates
    }
    lappend ::macro_clock_pins [list $iterm [$inst getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::macro_clock_pins] register file clock pins set aside, $macro_gates of them behind clock gates"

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
# Put each clock gate in the middle of the registers that it clocks. The
# placer leaves a gate by the logic of its enable, and the tree builder then
# starts the gate's own tree off centre: in r38 the gate of rx_unpack's 256
# word registers stood 26 um from their centre, its tree spread them over
# 296 to 336 ps at SS, and core_clk's skew rose to 89.8 ps. The tree above a
# gate balances its clock pin wherever it stands, so the gate goes where its
# own tree is shortest. The ctrl_clk gate is hung by clock_finish.tcl.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq $::ctrl_gate} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$count < 8} continue
  set box [$inst getBBox]
  set x [expr {$x / $count - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {$y / $count - ([$box yMax] - [$box yMin]) / 2}]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < 2 * [$block getDbUnitsPerMicron]} continue
  $inst setLocation $x $y
  incr moved_gates
}
puts "Clock tree: $moved_gates clock gates moved to the middle of their registers"

source [file join [file dirname [info script]] tx_clock.tcl]
