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
# pins, each at its active edge and from the pin's arrival at that edge and
# derate. The last figure is the earliest arrival from the pin's late
# arrival, which the skew counts from. A pin that the clock does not reach is
# left out, so that the count of the row shows it.
proc spread {clock pins} {
  upvar 1 edges edges
  set low ""
  set high ""
  set skew_low ""
  set count 0
  foreach pin $pins {
    set key $clock,[get_full_name $pin]
    if {![info exists edges($key)]} continue
    lassign $edges($key) edge time
    set early [arrival $pin $edge min]
    set late [arrival $pin $edge max]
    if {$early eq "" || $late eq ""} continue
    set skew_early [expr {$early - $time - [pin_delay $clock $edge max]}]
    set early [expr {$early - $time - [pin_delay $clock $edge min]}]
    set late [expr {$late - $time - [pin_delay $clock $edge max]}]
    if {$low eq "" || $early < $low} { set low $early }
    if {$high eq "" || $late > $high} { set high $late }
    if {$skew_low eq "" || $skew_early < $skew_low} { set skew_low $skew_early }
    incr count
  }
  return [list $count $low $high $skew_low]
}

set report [open $::env(REPORT).part w]
proc row {name count low high skew_low} {
  upvar 1 report report
  set figures [expr {$count == 0 || $low eq "" || $high eq "" || $skew_low eq "" ? "none none none"
                     : [format "%.1f %.1f %.1f" $low $high $skew_low]}]
  set line [format "%-24s %6d %s" $name $count $figures]
  puts $report $line
  puts $line
}
puts $report "Clock report of $::env(DATABASE) at the $corner corner, parasitics from $parasitics, insertion from the clock pins"
puts $report "row sinks early_ps late_ps skew_early_ps"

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

# The clock pin of each clock, and the pin's edge that times each of the
# clock's edges. ctrl_clk passes every second core_clk pulse, so its edges,
# and those of ctrl_clk_out, follow core_clk's own.
set clock_pins {core_clk core_clk rx_clk0 rx_clk[0] rx_clk1 rx_clk[1] rx_clk2 rx_clk[2] rx_clk3 rx_clk[3] tx_clk tx_clk}
set origins {
  core_clk     {core_clk rise fall}
  ctrl_clk     {core_clk rise fall}
  ctrl_clk_out {core_clk rise fall}
  rx_clk0      {rx_clk0 rise fall}
  rx_clk1      {rx_clk1 rise fall}
  rx_clk2      {rx_clk2 rise fall}
  rx_clk3      {rx_clk3 rise fall}
  tx_clk       {tx_clk rise fall}
  tx_fwd_clk0  {tx_clk rise fall}
  tx_fwd_clk1  {tx_clk rise fall}
  tx_fwd_clk2  {tx_clk rise fall}
  tx_fwd_clk3  {tx_clk rise fall}
}

# Find the driver's delay at each clock pin after its clock's edges, which is
# taken off every figure below. The driving cell stays on the port for the
# pin's slew.
source [file join [file dirname [info script]] clock_drivers.tcl]
foreach {master port} $clock_pins {
  driver_delays $master $port
  set object [get_ports $port]

  # Note the driver's slew at the pin, which the timing models are read at
  set vertex [lindex [[sta::get_port_pin $object] vertices] 0]
  foreach edge {rise fall} {
    foreach side {min max} {
      set pin_slews($master,$edge,$side) [sta::time_sta_ui [$vertex slew $edge $side]]
    }
  }
}

proc pin_delay {clock edge side} {
  upvar #0 origins origins pin_delays pin_delays
  lassign [dict get $origins $clock] master rise fall
  set master_edge [expr {$edge eq "rise" ? $rise : $fall}]
  if {![info exists pin_delays($master,$master_edge,$side)]} {
    fail "no arrival of $master at its $master_edge edge, which times $clock at its $edge edge"
  }
  return $pin_delays($master,$master_edge,$side)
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

# The driver's delay at each clock pin, left out of every row below, and its
# slew at the pin at each edge
foreach {master port} $clock_pins {
  set delays [lmap key [array names pin_delays $master,*] {set pin_delays($key)}]
  set early [tcl::mathfunc::min {*}$delays]
  row $master.driver 1 $early [tcl::mathfunc::max {*}$delays] $early
  foreach edge {rise fall} {
    row $master.slew.$edge 1 $pin_slews($master,$edge,min) $pin_slews($master,$edge,max) $pin_slews($master,$edge,min)
  }
}

# Each clock pin over every register clock pin that it reaches, at each edge
# and whether or not that edge is active at the register, as the timing
# models count their clock tree paths. The models count a generated clock's
# registers under its source's pin, at the generated clock's own edge, so
# ctrl_clk's registers go with core_clk.
set edge_times {}
dict for {name origin} $origins {
  if {[dict exists $clocks $name]} {
    lassign [lmap time [[dict get $clocks $name] waveform] {sta::time_sta_ui $time}] rise fall
    dict set edge_times $name [dict create rise $rise fall $fall]
  }
}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    foreach side {min max} {
      set iterator [$vertex path_iterator $transition $side]
      while {[$iterator has_next]} {
        set path [$iterator next]
        if {![regexp {(\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock mark]} continue
        if {![dict exists $edge_times $clock]} continue
        set master [lindex [dict get $origins $clock] 0]
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set arrival [expr {[sta::time_sta_ui [$path arrival]] - [dict get $edge_times $clock $edge]}]
        set key $master,$edge
        set reached($key,[get_full_name $pin]) 1
        if {$side eq "min"} {
          set early [expr {$arrival - [pin_delay $clock $edge min]}]
          set skew_early [expr {$arrival - [pin_delay $clock $edge max]}]
          if {![info exists every_low($key)] || $early < $every_low($key)} { set every_low($key) $early }
          if {![info exists every_skew($key)] || $skew_early < $every_skew($key)} { set every_skew($key) $skew_early }
        } else {
          set late [expr {$arrival - [pin_delay $clock $edge max]}]
          if {![info exists every_high($key)] || $late > $every_high($key)} { set every_high($key) $late }
        }
      }
      $iterator finish
    }
  }
}
foreach {master port} $clock_pins {
  foreach edge {rise fall} {
    set key $master,$edge
    set count [llength [array names reached $key,*]]
    if {[info exists every_low($key)] && [info exists every_high($key)]} {
      row $master.every.$edge $count $every_low($key) $every_high($key) $every_skew($key)
    } else {
      row $master.every.$edge 0 "" "" ""
    }
  }
}

row core_clk.registers {*}[spread core_clk [sinks $clocks core_clk]]
set early ""
set late ""
if {[llength $gate_clock] == 1} {
  set early [arrival $gate_clock rise min]
  set late [arrival $gate_clock rise max]
}
if {$early ne "" && $late ne ""} {
  row core_clk.gate 1 [expr {$early - [pin_delay core_clk rise min]}] [expr {$late - [pin_delay core_clk rise max]}] \
    [expr {$early - [pin_delay core_clk rise max]}]
} else {
  row core_clk.gate 0 "" "" ""
}
row ctrl_clk.registers {*}[spread ctrl_clk [sinks $clocks ctrl_clk]]

# ctrl_clk_out at its pin, from the core_clk pin
set port [get_ports -quiet ctrl_clk_out]
if {[dict exists $clocks ctrl_clk_out] && [llength $port] == 1} {
  set out_pin [sta::get_port_pin $port]
  set early [arrival $out_pin rise min]
  set late [arrival $out_pin rise max]
  if {$early ne "" && $late ne ""} {
    row ctrl_clk_out.pin 1 [expr {$early - [pin_delay ctrl_clk_out rise min]}] [expr {$late - [pin_delay ctrl_clk_out rise max]}] \
      [expr {$early - [pin_delay ctrl_clk_out rise max]}]
  } else {
    row ctrl_clk_out.pin 0 "" "" ""
  }
} else {
  row ctrl_clk_out.pin 0 "" "" ""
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
    set skew_low ""
    set seen {}
    if {$timed} {
      foreach side {min max} {
        foreach path_end [find_timing_paths -${edge}_from [dict get $clocks tx_clk] -${edge}_to $forwarded \
                            -path_delay $side -group_path_count 100000 -endpoint_path_count 4] {
          set name [get_full_name [get_property $path_end endpoint]]
          if {$name ni $lanes} continue
          set arrival [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $time}]
          set at [expr {$arrival - [pin_delay tx_clk $edge $side]}]
          set skew_at [expr {$arrival - [pin_delay tx_clk $edge max]}]
          if {$side eq "min" && ($low eq "" || $at < $low)} { set low $at }
          if {$side eq "min" && ($skew_low eq "" || $skew_at < $skew_low)} { set skew_low $skew_at }
          if {$side eq "max" && ($high eq "" || $at > $high)} { set high $at }
          if {$name ni $seen} { lappend seen $name }
        }
      }
    }
    row tx_clk.data$group.$edge [llength $seen] $low $high $skew_low

    set early ""
    set late ""
    if {$timed} {
      set early [arrival $fwd_pin $edge min]
      set late [arrival $fwd_pin $edge max]
    }
    if {$early ne "" && $late ne ""} {
      row tx_clk.fwd$group.$edge 1 [expr {$early - $time - [pin_delay tx_fwd_clk$group $edge min]}] \
        [expr {$late - $time - [pin_delay tx_fwd_clk$group $edge max]}] [expr {$early - $time - [pin_delay tx_fwd_clk$group $edge max]}]
    } else {
      row tx_clk.fwd$group.$edge 0 "" "" ""
    }
  }
}

close $report
file rename -force $::env(REPORT).part $::env(REPORT)
puts "Clock report of the $corner corner written to $::env(REPORT)"
