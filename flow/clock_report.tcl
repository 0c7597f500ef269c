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

# The ctrl_clk divider is part of ctrl_clk's source, clocked early from the
# core_clk root on purpose, so it is reported apart from core_clk's registers
set ctrl_mux [get_cells -of_objects [lindex [get_property [get_clocks ctrl_clk] sources] 0]]
set dividers {}
foreach start [get_cells -quiet -of_objects [get_fanin -to [get_pins -of_objects $ctrl_mux -filter "direction == input"] -flat -startpoints_only]] {
  if {[get_property $start is_sequential]} {
    lappend dividers [get_full_name $start]
  }
}
if {[llength $dividers] != 1} {
  puts "FAIL expected one ctrl_clk divider behind [get_full_name $ctrl_mux], found {$dividers}"
  exit 1
}
set divider_pin [get_pins "[lindex $dividers 0]/CLK"]

# Insertion and skew at the register clock pins of each clock, macros
# included and clock gates left out
foreach clock {core_clk ctrl_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    if {[get_full_name $pin] eq [get_full_name $divider_pin]} continue
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clock eq "core_clk" && "ctrl_clk" in $clocks} continue
    lappend pins $pin
  }
  lassign [spread $pins rise] low high
  line [format "%-9s %5d clock pins  insertion %6.1f to %6.1f ps  skew %5.1f ps" $clock [llength $pins] $low $high [expr {$high - $low}]]
}
line [format "ctrl_clk divider %s  clock at %6.1f ps" [lindex $dividers 0] [arrival $divider_pin rise max]]

# Skew across each group's capture flops, both edges
for {set group 0} {$group < 4} {incr group} {
  set pins [get_pins "u_rx_lane$group.rise_capture*/CLK u_rx_lane$group.fall_capture*/CLK"]
  lassign [spread $pins rise] low high
  line [format "rx_clk%d   %5d capture flops insertion %6.1f to %6.1f ps  skew %5.1f ps" $group [llength $pins] $low $high [expr {$high - $low}]]
}

# tx_clk at each group's launch flops and at the flops of its forwarded
# clock, each edge at the flops that it clocks, and the forwarded clock's
# late latency at its pin, as its data's hold checks take it
for {set group 0} {$group < 4} {incr group} {
  set prefix "u_tx_lane$group"
  lassign [spread [get_pins "$prefix.g_pin*.u_data_out.u_rise/CLK"] rise] rise_low rise_high
  lassign [spread [get_pins "$prefix.g_pin*.u_data_out.u_fall/CLK"] fall] fall_low fall_high
  set clock_rise [arrival [get_pins "$prefix.u_clock_out.u_rise/CLK"] rise max]
  set clock_fall [arrival [get_pins "$prefix.u_clock_out.u_fall/CLK"] fall max]

  set lanes [get_ports "tx_data[[expr {32 * $group + 31}]:[expr {32 * $group}]]"]
  set latency {}
  foreach path_end [find_timing_paths -to $lanes -path_delay min -group_path_count 256 -endpoint_path_count 4] {
    dict set latency [[$path_end target_clk_edge] transition] [sta::time_sta_ui [$path_end target_clk_delay]]
  }
  if {![dict exists $latency ^] || ![dict exists $latency v]} {
    error "tx group $group: no hold check of its data against both edges of tx_fwd_clk$group"
  }

  line [format "tx group %d rise: data flops %6.1f to %6.1f ps, clock flop %6.1f ps, tx_fwd_clk at the pin %6.1f ps" \
    $group $rise_low $rise_high $clock_rise [dict get $latency ^]]
  line [format "tx group %d fall: data flops %6.1f to %6.1f ps, clock flop %6.1f ps, tx_fwd_clk at the pin %6.1f ps" \
    $group [expr {$fall_low - 500}] [expr {$fall_high - 500}] [expr {$clock_fall - 500}] [dict get $latency v]]
}

close $report
