# Clock insertion, skew and lane timing of one corner

# One corner at a time, as sign-off times it. With both corners loaded, a
# generated clock's latency mixes them.
set corner $::env(CLOCK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

proc arrival {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc spread {pins edge} {
  set low {}
  set high {}
  foreach pin $pins {
    set early [arrival $pin $edge min]
    set late [arrival $pin $edge max]
    if {$early eq "" || $late eq ""} continue
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
  }
  return [list $low $high]
}

set report [open $::env(REPORT) w]
proc line {text} {
  upvar 1 report report
  puts $report $text
  puts $text
}
line "Clock report of $::env(DATABASE) at the $corner corner"

# Insertion and skew at the register clock pins of each clock, macros
# included and clock gates left out
foreach clock {core_clk ctrl_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clock eq "core_clk" && "ctrl_clk" in $clocks} continue
    lappend pins $pin
  }
  lassign [spread $pins rise] low high
  line [format "%-9s %5d clock pins  insertion %6.1f to %6.1f ps  skew %5.1f ps" $clock [llength $pins] $low $high [expr {$high - $low}]]
}

# Skew across each group's capture flops, both edges
for {set group 0} {$group < 4} {incr group} {
  set pins [get_pins "u_rx_lane$group.rise_capture*/CLK u_rx_lane$group.fall_capture*/CLK"]
  lassign [spread $pins rise] low high
  line [format "rx_clk%d   %5d capture flops insertion %6.1f to %6.1f ps  skew %5.1f ps" $group [llength $pins] $low $high [expr {$high - $low}]]
}

# tx_clk at the select pins of each group's output muxes, against its
# forwarded clock's mux
for {set group 0} {$group < 4} {incr group} {
  set selects [get_pins "u_tx_lane$group.g_pin*.u_data_out.u_mux/A1"]
  lassign [spread $selects rise] low high
  set clock_select [get_pins "u_tx_lane$group.u_clock_out.u_mux/A1"]
  set clock_at [arrival $clock_select rise max]
  set port_at [arrival [sta::get_port_pin [get_ports "tx_fwd_clk[$group]"]] rise max]
  line [format "tx group %d %3d data selects at %6.1f to %6.1f ps, clock select at %6.1f ps, tx_fwd_clk at the pin %6.1f ps" \
    $group [llength $selects] $low $high $clock_at $port_at]
}

close $report
