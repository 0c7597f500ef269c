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

# Apply the router's own settings for the model, which tools/ keeps
if {[info exists ::env(VIEW_MODEL_TCL)]} {
  if {![file exists $::env(VIEW_MODEL_TCL)]} {
    fail "no model settings $::env(VIEW_MODEL_TCL)"
  }
  source $::env(VIEW_MODEL_TCL)
}

write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name cioa $::env(VIEW_LIB)

# Report the clocks that leave the block, which the model cannot carry. They
# are timed as the clock table times them, so the driving cells go back on
# the clock ports for the pin's slew and the driver's delay is taken off.
read_sdc $::env(MODEL_DRIVERS)
source [file join [file dirname [info script]] clock_drivers.tcl]
driver_delays core_clk core_clk
driver_delays tx_clk tx_clk

# Find the driver's delay of the source edge that times an edge of an output
# clock, as the source edge at the same time in the waveforms
proc source_delay {port edge side source} {
  upvar #0 pin_delays pin_delays
  set clock ""
  foreach candidate [all_clocks] {
    if {$port in [lmap pin [get_property $candidate sources] {get_full_name $pin}]} {
      set clock $candidate
    }
  }
  if {$clock eq ""} {
    fail "no clock is defined on the port $port"
  }
  set time [sta::time_sta_ui [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]]
  set master [get_clocks $source]
  set period [sta::time_sta_ui [$master period]]
  foreach master_edge {rise fall} master_time [lmap value [$master waveform] {sta::time_sta_ui $value}] {
    set cycles [expr {($time - $master_time) / $period}]
    if {abs($cycles - round($cycles)) < 1e-4} {
      return $pin_delays($source,$master_edge,$side)
    }
  }
  fail "the $edge edge of $port at $time ps is at no edge of $source"
}

proc arrival {pin edge side source} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL"} {
    return "none"
  }
  set delay [source_delay [get_full_name $pin] $edge $side $source]
  return [format %.1f [expr {[sta::time_sta_ui [$path arrival]] - $delay}]]
}

set report [open $::env(VIEW_CLOCKS) w]
puts $report "Clock arrivals at the output pins at the $corner corner in ps, with the source port rising at 0, the driver's slew at it and its delay left out"
puts $report "tx_clk falls at 500 ps, and ctrl_clk_out at 444 ps with core_clk, since the gate passes whole core_clk pulses"
puts $report [format "%-16s %-10s %8s %8s %8s %8s" pin source rise_min rise_max fall_min fall_max]
foreach {name source} {ctrl_clk_out core_clk tx_fwd_clk[0] tx_clk tx_fwd_clk[1] tx_clk tx_fwd_clk[2] tx_clk tx_fwd_clk[3] tx_clk} {
  set pin [sta::get_port_pin [get_ports $name]]
  puts $report [format "%-16s %-10s %8s %8s %8s %8s" $name $source \
    [arrival $pin rise min $source] [arrival $pin rise max $source] [arrival $pin fall min $source] [arrival $pin fall max $source]]
}
close $report
