# Clock pins of one mode at one corner

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# Load one corner alone
set corner $::env(CLOCK_CORNER)
set label [dict get {slow SS typical TT fast FF} $corner]
set mode [file rootname [file tail $::env(MODE_SDC)]]
regsub {^cioa_} $mode {} mode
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

# Read the parasitics. A routed stage without SPEF fails, since an estimate
# would hide its wires.
set block [ord::get_db_block]
set spef $::env(SPEF)
if {[file exists $spef]} {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      fail "$::env(DATABASE) is routed but has no SPEF $spef"
    }
  }
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# Apply a bad input on purpose, for the cases
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
  puts "Case [file tail $::env(CLOCK_CASE)]"
  source $::env(CLOCK_CASE)
}

set report [open $::env(REPORT).part w]
proc say {text} {
  upvar #0 report report
  puts $report $text
  puts $text
}
set misses 0
proc miss {text} {
  upvar #0 misses misses
  say "FAIL $text"
  incr misses
}
say "Clock pins of $::env(DATABASE) in mode $mode at $label, parasitics from $parasitics"

# Register clock pins, macros included and clock gates left out
set clock_pins {}
set gates 0
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    incr gates
    continue
  }
  dict lappend clock_pins [get_full_name [$pin instance]] $pin
}
if {![dict size $clock_pins]} {
  fail "no register clock pins"
}
say "[dict size $clock_pins] registers and macros, $gates clock gates left out"

# Slew at every register clock pin, at the typical corner only
if {$corner eq "typical"} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT)
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {name pins} $clock_pins {
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $pin]"
      }
      incr count
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $slew_limit} {
        miss [format "slew %.1f ps at %s over %g ps" $slew [get_full_name $pin] $slew_limit]
      }
    }
  }
  say [format "slew %s %s %d pins, worst %.1f ps at %s, limit %g ps" $mode $label $count $worst $worst_pin $slew_limit]
}

# Ports that carry an input or output delay in this mode, from the
# constraints as the timer holds them. The written file is read in an
# interpreter of its own that keeps only the port names of those commands.
set written $::env(REPORT).sdc
write_sdc -no_timestamp $written
set reader [interp create -safe]
$reader eval {
  set delayed {}
  proc unknown {args} {}
  proc get_ports {args} { lmap name [lindex $args end] { list port $name } }
  foreach command {set_input_delay set_output_delay} {
    proc $command {args} {
      foreach word $args {
        foreach item $word {
          if {[llength $item] == 2 && [lindex $item 0] eq "port"} {
            lappend ::delayed [lindex $item 1]
          }
        }
      }
    }
  }
}
set file [open $written]
$reader eval [read $file]
close $file
set delayed [lsort -unique [$reader eval {set delayed}]]
interp delete $reader
file delete $written
if {![llength $delayed]} {
  fail "no port carries an input or output delay in mode $mode"
}

# Name a list of ports by bus, with the count of each
proc buses {names} {
  set counts {}
  foreach name $names {
    regsub {\[\d+\]$} $name {[*]} bus
    dict incr counts $bus
  }
  return [join [lmap {bus count} $counts {expr {$count > 1 ? "$bus ($count)" : $bus}}] {, }]
}

# Sort the ports. Clock sources and ports without a delay carry no budget
# from a mean arrival, and the limits time some ports against a forwarded
# clock at its pin.
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set pin_timed [expr {[info exists ::env(PORTS_AGAINST_PIN)] ? $::env(PORTS_AGAINST_PIN) : ""}]

set included {}
set left {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
  set why ""
  if {$name in $sources} {
    set why "clock source"
  } elseif {[lsearch -exact $delayed $name] < 0} {
    set why "no input or output delay"
  } else {
    foreach pattern $pin_timed {
      if {[string match $pattern $name]} {
        set why "timed against the forwarded clock at the pin ($pattern)"
      }
    }
  }
  if {$why eq ""} {
    lappend included $port
  } else {
    dict lappend left $why $name
  }
}
say "[llength $included] ports held to the mean arrival in mode $mode, left out:"
dict for {why names} $left {
  say "  $why: [buses $names]"
}

# Trace the netlist from each port through combinational cells to the
# first registers and macros: forward from inputs to their data pins,
# backward from outputs to the registers that drive them. The trace follows
# the timing arcs, so it stops at registers and passes no arc that case
# analysis holds.
set port_registers {}
set untimed_pins {}
set silent {}

# A data pin that no check times is not on a timed port path, as the
# capture flops behind rx_data in shift mode
proc untimed {pin} {
  set slack [get_property $pin slack_max]
  return [expr {![string is double -strict $slack] || abs($slack) > 1e20}]
}

foreach port $included {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -flat -endpoints_only]
  } else {
    set ends [get_fanin -to $port -flat -startpoints_only]
  }
  set found 0
  foreach pin $ends {
    if {[sta::Pin_is_top_level_port $pin]} continue
    set inst [get_full_name [$pin instance]]
    if {![dict exists $clock_pins $inst]} continue
    if {[get_property $port direction] eq "input"} {
      if {[get_full_name $pin] in [lmap clock_pin [dict get $clock_pins $inst] {get_full_name $clock_pin}]} continue
      set data [get_full_name $pin]
      if {[untimed $pin]} {
        dict set untimed_pins $data 1
        continue
      }
    } else {
      set data ""
    }
    incr found
    if {![dict exists $port_registers $inst]} {
      dict set port_registers $inst [list $data $name]
    }
  }
  if {!$found} {
    lappend silent $name
  }
}
say "[llength $included] ports reach [dict size $port_registers] registers and [dict size $untimed_pins] untimed data pins"
if {[llength $silent]} {
  say "  no timed register behind: [buses $silent]"
}

# Active edge of each register clock pin and the time of that edge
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

# Hold every port register to its clock's mean arrival
set share $::env(PORT_SHARE)
set floor $::env(PORT_FLOOR)
say "Each register at the midpoint of its earliest and latest arrival at its active edge, held to the looser of $share% of the period and $floor ps from the mean"
say [format "%-6s %-6s %-14s %9s %9s %9s %9s  %s" mode corner clock registers mean_ps worst_ps bound_ps worst_pin]
set rows {}
dict for {name entry} $port_registers {
  lassign $entry pin port
  foreach clock_pin [dict get $clock_pins $name] {
    foreach clock [get_property $clock_pin clocks] {
      dict lappend rows [get_name $clock] [list $clock_pin $port]
    }
  }
}
dict for {name members} $rows {
  set clock [get_clocks $name]
  edge_times $clock
  set mean [mean_clock_arrival $name]
  if {![string is double -strict $mean]} {
    fail "no mean arrival of $name"
  }
  set period [get_property $clock period]
  set bound [expr {max($share / 100.0 * $period, $floor)}]
  set worst 0.0
  set worst_pin ""
  foreach member $members {
    lassign $member clock_pin port
    set key $name,[get_full_name $clock_pin]
    if {![info exists edges($key)]} {
      fail "no active edge of $name at [get_full_name $clock_pin]"
    }
    lassign $edges($key) edge time
    set early [arrival $clock_pin $edge min]
    set late [arrival $clock_pin $edge max]
    if {$early eq "" || $late eq ""} {
      fail "$name does not reach [get_full_name $clock_pin]"
    }
    set at [expr {($early + $late) / 2.0 - $time}]
    set distance [expr {abs($at - $mean)}]
    if {$distance >= $worst} {
      set worst $distance
      set worst_pin [get_full_name $clock_pin]
    }
    if {$distance > $bound} {
      miss [format "%s %s %s: %s (from %s) at %.1f ps, %.1f ps from the mean %.1f ps, bound %.1f ps" \
              $mode $label $name [get_full_name $clock_pin] $port $at $distance $mean $bound]
    }
  }
  say [format "%-6s %-6s %-14s %9d %9.1f %9.1f %9.1f  %s" $mode $label $name [llength $members] $mean $worst $bound $worst_pin]
}
if {![dict size $rows]} {
  fail "no port registers in mode $mode"
}

close $report
file rename -force $::env(REPORT).part $::env(REPORT)
if {$misses} {
  puts "Clock pins of mode $mode at $label: $misses misses"
  exit 1
}
puts "Clock pins of mode $mode at $label: pass"
