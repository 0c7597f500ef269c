# Clock insertion and skew of one corner

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# Load one corner alone, as sign-off times it. With both corners loaded, a
# generated clock's latency mixes them.
set corner $::env(CLOCK_CORNER)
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
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Read the stage's parasitics. A routed stage without SPEF fails, since an
# estimate would hide its wires.
set spef $::env(SPEF)
if {[file exists $spef]} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      fail "$::env(DATABASE) is routed but has no SPEF $spef"
    }
  }
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Note each register clock pin's active edge and the time of that edge at the
# clock's source, so that a falling-edge flop is measured from the fall
proc edge_times {clock} {
  upvar 1 edges edges
  set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
  foreach edge {rise fall} time $waveform {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set edges([get_name $clock],[get_full_name $pin]) [list $edge $time]
    }
  }
}

proc arrival {pin edge side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# Earliest and latest arrival of a clock over a list of its register clock
# pins, each at its active edge. A pin that the clock does not reach is left
# out, so that the count of the row shows it.
proc spread {clock pins} {
  upvar 1 edges edges
  set low ""
  set high ""
  set count 0
  foreach pin $pins {
    set key $clock,[get_full_name $pin]
    if {![info exists edges($key)]} continue
    lassign $edges($key) edge time
    set early [arrival $pin $edge min]
    set late [arrival $pin $edge max]
    if {$early eq "" || $late eq ""} continue
    set early [expr {$early - $time}]
    set late [expr {$late - $time}]
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
    incr count
  }
  return [list $count $low $high]
}

set report [open $::env(REPORT).part w]
proc row {name count low high} {
  upvar 1 report report
  set figures [expr {$count == 0 || $low eq "" || $high eq "" ? "none none" : [format "%.1f %.1f" $low $high]}]
  set line [format "%-24s %6d %s" $name $count $figures]
  puts $report $line
  puts $line
}
puts $report "Clock report of $::env(DATABASE) at the $corner corner, parasitics from $parasitics"
puts $report "row sinks early_ps late_ps"

set clocks {}
foreach name {core_clk ctrl_clk ctrl_clk_out rx_clk0 rx_clk1 rx_clk2 rx_clk3 tx_clk} {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 1} {
    dict set clocks $name $clock
    edge_times $clock
  } else {
    puts "no clock $name"
  }
}

# The ctrl_clk gate beside the core_clk pin is ctrl_clk's source, and its
# clock pin is reported apart from the registers
set gate_clock {}
if {[dict exists $clocks ctrl_clk]} {
  set ctrl_gate [get_cells -of_objects [lindex [get_property [dict get $clocks ctrl_clk] sources] 0]]
  set gate_clock [get_pins -quiet -of_objects $ctrl_gate -filter "name == CLK"]
  if {[llength $gate_clock] != 1} {
    puts "expected one clock pin on the ctrl_clk gate [get_full_name $ctrl_gate], found [llength $gate_clock]"
  }
}

# Register clock pins of each clock, macros included and clock gates left out
proc sinks {clocks name} {
  if {![dict exists $clocks $name]} {
    return {}
  }
  set pins {}
  foreach pin [all_registers -clock [dict get $clocks $name] -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    set on [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$name eq "core_clk" && "ctrl_clk" in $on} continue
    lappend pins $pin
  }
  return $pins
}

row core_clk.registers {*}[spread core_clk [sinks $clocks core_clk]]
if {[llength $gate_clock] == 1} {
  row core_clk.gate 1 [arrival $gate_clock rise min] [arrival $gate_clock rise max]
} else {
  row core_clk.gate 0 "" ""
}
row ctrl_clk.registers {*}[spread ctrl_clk [sinks $clocks ctrl_clk]]

# ctrl_clk_out at its pin, from the core_clk pin
set port [get_ports -quiet ctrl_clk_out]
if {[dict exists $clocks ctrl_clk_out] && [llength $port] == 1} {
  set out_pin [sta::get_port_pin $port]
  row ctrl_clk_out.pin 1 [arrival $out_pin rise min] [arrival $out_pin rise max]
} else {
  row ctrl_clk_out.pin 0 "" ""
}

# Each rx_clk over every sink, and over the 64 capture flops of its group
for {set group 0} {$group < 4} {incr group} {
  row rx_clk$group.sinks {*}[spread rx_clk$group [sinks $clocks rx_clk$group]]
  row rx_clk$group.capture {*}[spread rx_clk$group [get_pins -quiet "u_rx_lane$group.rise_capture*/CLK u_rx_lane$group.fall_capture*/CLK"]]
}
row tx_clk.registers {*}[spread tx_clk [sinks $clocks tx_clk]]

# The launch flops of each TX group's data and forwarded clock
for {set group 0} {$group < 4} {incr group} {
  set prefix u_tx_lane$group
  row tx_clk.launch$group {*}[spread tx_clk [get_pins -quiet "$prefix.g_pin*.u_data_out.u_*/CLK $prefix.u_clock_out.u_*/CLK"]]
}

# tx_clk at the pins of each group, both edges: the data from the arrivals of
# its paths to the pins, its forwarded clock from the clock's arrival at its
# port
for {set group 0} {$group < 4} {incr group} {
  set lanes [lmap port [get_ports -quiet "tx_data[[expr {32 * $group + 31}]:[expr {32 * $group}]]"] {get_full_name $port}]
  set forwarded [get_clocks -quiet tx_fwd_clk$group]
  set port [get_ports -quiet "tx_fwd_clk\[$group\]"]
  set timed [expr {[dict exists $clocks tx_clk] && [llength $forwarded] == 1 && [llength $port] == 1}]
  set waveform {0 0}
  if {$timed} {
    set waveform [lmap time [[dict get $clocks tx_clk] waveform] {sta::time_sta_ui $time}]
    set fwd_pin [sta::get_port_pin $port]
  }
  foreach edge {rise fall} time $waveform {
    set low ""
    set high ""
    set seen {}
    if {$timed} {
      foreach side {min max} {
        foreach path_end [find_timing_paths -${edge}_from [dict get $clocks tx_clk] -${edge}_to $forwarded \
                            -path_delay $side -group_path_count 100000 -endpoint_path_count 4] {
          set name [get_full_name [get_property $path_end endpoint]]
          if {$name ni $lanes} continue
          set at [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $time}]
          if {$side eq "min" && ($low eq "" || $at < $low)} { set low $at }
          if {$side eq "max" && ($high eq "" || $at > $high)} { set high $at }
          if {$name ni $seen} { lappend seen $name }
        }
      }
    }
    row tx_clk.data$group.$edge [llength $seen] $low $high

    set early ""
    set late ""
    if {$timed} {
      set early [arrival $fwd_pin $edge min]
      set late [arrival $fwd_pin $edge max]
    }
    if {$early ne "" && $late ne ""} {
      row tx_clk.fwd$group.$edge 1 [expr {$early - $time}] [expr {$late - $time}]
    } else {
      row tx_clk.fwd$group.$edge 0 "" ""
    }
  }
}

close $report
file rename -force $::env(REPORT).part $::env(REPORT)
puts "Clock report of the $corner corner written to $::env(REPORT)"
