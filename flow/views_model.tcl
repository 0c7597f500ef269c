# Boundary timing model of one corner

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# Load this corner alone. With both loaded, the fast model takes the slow
# corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
if {![info exists ::env([string toupper $corner]_LIB_FILES)]} {
  fail "no libraries for the corner $corner"
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set database $::env(RESULTS_DIR)/$::env(DATABASE)
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
if {![file exists $::env(SPEF)]} {
  fail "no parasitics $::env(SPEF)"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name cioa $::env(VIEW_LIB)

# Report the clocks that leave the block, which the model cannot carry
proc arrival {pin edge side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL"} {
    return "none"
  }
  return [format %.1f [sta::time_sta_ui [$path arrival]]]
}

set report [open $::env(VIEW_CLOCKS) w]
puts $report "Clock arrivals at the output pins at the $corner corner in ps, with the source port rising at 0 and no driver on it"
puts $report "tx_clk falls at 500 ps, and ctrl_clk_out at 444 ps with core_clk, since the gate passes whole core_clk pulses"
puts $report [format "%-16s %-10s %8s %8s %8s %8s" pin source rise_min rise_max fall_min fall_max]
foreach {name source} {ctrl_clk_out core_clk tx_fwd_clk[0] tx_clk tx_fwd_clk[1] tx_clk tx_fwd_clk[2] tx_clk tx_fwd_clk[3] tx_clk} {
  set pin [sta::get_port_pin [get_ports $name]]
  puts $report [format "%-16s %-10s %8s %8s %8s %8s" $name $source \
    [arrival $pin rise min] [arrival $pin rise max] [arrival $pin fall min] [arrival $pin fall max]]
}
close $report
