# Driver delays at the clock pins

# Read the driver's delay at a clock port from the path report of a register
# launched on the given edge. The timer puts the driving cell's delay on the
# port's net, so the pin's own vertex arrives at the edge, and only the path
# report gives the driver's delay, on the pin's line.
proc port_line {port edge side register} {
  sta::redirect_string_begin
  report_checks -from $register -path_delay $side -format full_clock_expanded -digits 3 -fields {} -group_path_count 1
  set text [sta::redirect_string_end]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([v^])\s+(\S+) \(in\)$} $line -> delay time transition name]
        && $name eq $port} {
      if {$transition ne $mark} {
        fail "the path from $register leaves $port on the wrong edge: $line"
      }
      return [list $delay $time]
    }
  }
  return {}
}

# Note the driver's delay at the clock pin of a clock, early and late at each
# edge that times a register, in pin_delays(clock,edge,side)
proc driver_delays {master port} {
  upvar #0 pin_delays pin_delays
  set clock [get_clocks -quiet $master]
  set object [get_ports -quiet $port]
  if {[llength $clock] != 1 || [llength $object] != 1} {
    fail "no clock $master or no port $port"
  }
  if {$port ni [lmap source [get_property $clock sources] {get_full_name $source}]} {
    fail "the clock $master is not defined on the port $port"
  }
  set waveform [lmap time [$clock waveform] {sta::time_sta_ui $time}]
  set period [sta::time_sta_ui [$clock period]]
  foreach edge {rise fall} time $waveform {
    set registers [lrange [get_cells -quiet [all_registers -${edge}_clock $clock -cells] -filter "is_sequential && ref_name !~ ICG*"] 0 9]
    if {[llength $registers] == 0} continue
    foreach side {min max} {
      set found {}
      foreach register $registers {
        set found [port_line $port $edge $side $register]
        if {$found ne ""} break
      }
      if {$found eq ""} {
        fail "no $side path from a register on the $edge edge of $master starts at the clock pin $port"
      }
      lassign $found delay at
      set cycles [expr {($at - $delay - $time) / $period}]
      if {abs($cycles - round($cycles)) > 1e-4} {
        fail "the $side path of $master at its $edge edge reaches $port at $at ps, not $delay ps after an edge"
      }
      set pin_delays($master,$edge,$side) $delay
    }
  }
}
