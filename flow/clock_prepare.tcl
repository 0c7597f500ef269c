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

# Find the ctrl_clk divider and clock mux from the clock's source. The mux's
# core_clk pin is its test path, and the one register behind its other
# inputs is the divider.
set block [ord::get_db_block]
set core_clock_net [[$block findBTerm core_clk] getNet]
set ctrl_source [lindex [get_property [get_clocks ctrl_clk] sources] 0]
set ::ctrl_mux [get_full_name [get_cells -of_objects $ctrl_source]]
set ::ctrl_test_pin {}
set dividers {}
foreach iterm [[$block findInst $::ctrl_mux] getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set pin "$::ctrl_mux/[[$iterm getMTerm] getName]"
  if {[$iterm getNet] eq $core_clock_net} {
    lappend ::ctrl_test_pin $pin
    continue
  }
  foreach start [get_cells -quiet -of_objects [get_fanin -to [get_pins $pin] -flat -startpoints_only]] {
    if {[get_property $start is_sequential]} {
      lappend dividers [get_full_name $start]
      set ::ctrl_select_pin $pin
    }
  }
}
set dividers [lsort -unique $dividers]
if {[llength $dividers] != 1 || [llength $::ctrl_test_pin] != 1} {
  utl::error FLW 940 "Clock mux $::ctrl_mux: found dividers {$dividers} and core_clk pins {$::ctrl_test_pin}, not one each."
}
set ::ctrl_divider [lindex $dividers 0]

# Move the mux beside the core_clk pin, where the tree starts, and the
# divider beside the mux, with the logic at its D input and at the mux's
# other inputs (the select inverter). Placed by their data, the divider stood 200 um from the mux in
# r11, and in r14 both stood 230 um from the pin, so the divider's clock and
# its divided edge crossed the core twice.
set clock_pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set mux_inst [$block findInst $::ctrl_mux]
$mux_inst setLocation [expr {[$clock_pin_box xMax] + 4 * [$block getDbUnitsPerMicron]}] [$clock_pin_box yMin]
set mux_inputs {}
foreach iterm [$mux_inst getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set pin "$::ctrl_mux/[[$iterm getMTerm] getName]"
  if {$pin ne $::ctrl_test_pin} {
    lappend mux_inputs $pin
  }
}
set cells [get_fanin -to [get_pins [concat $::ctrl_divider/D $mux_inputs]] -flat -only_cells]
lappend cells [get_cells $::ctrl_divider]
set mux_box [$mux_inst getBBox]
set moved {}
foreach cell $cells {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL" || [$inst isFixed] || [$inst getName] in $moved || ([get_property $cell is_sequential] && [get_full_name $cell] ne $::ctrl_divider)} continue
  $inst setLocation [$mux_box xMin] [$mux_box yMin]
  lappend moved [$inst getName]
}

# Buffer the divider's other loads, such as the next flop of its scan chain,
# which would otherwise load the clock path with a long wire
set far_loads {}
foreach iterm [[[[$block findInst $::ctrl_divider] findITerm QN] getNet] getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[[$iterm getInst] getName] in $moved} continue
  lappend far_loads "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}
if {[llength $far_loads]} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $far_loads] \
    -location [list [expr {double([$mux_box xMin]) / [$block getDbUnitsPerMicron]}] [expr {double([$mux_box yMin]) / [$block getDbUnitsPerMicron]}]] \
    -buffer_name ctrl_divider_load -net_name ctrl_divider_load
}
detailed_placement
puts "Clock tree: ctrl_clk divider $::ctrl_divider and [llength $moved] cells moved beside $::ctrl_mux, [llength $far_loads] other loads buffered"
source [file join [file dirname [info script]] tx_clock.tcl]
