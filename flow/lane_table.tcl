# Lane window margins of one corner

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# Load one corner alone, as sign-off times it
set corner $::env(LANE_CORNER)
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

# Check the lane ports and clocks
proc group_ports {bus group} {
  set ports [get_ports -quiet "$bus\[[expr {32 * $group + 31}]:[expr {32 * $group}]\]"]
  if {[llength $ports] != 32} {
    fail "$bus of group $group has [llength $ports] of its 32 ports"
  }
  return $ports
}

proc group_clock {name port} {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] != 1} {
    fail "no clock $name"
  }
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  if {$port ni $sources} {
    fail "clock $name is not defined on $port but on [join $sources]"
  }
  return $clock
}

for {set group 0} {$group < 4} {incr group} {
  set ports(rx,$group) [group_ports rx_data $group]
  set ports(tx,$group) [group_ports tx_data $group]
  set clocks(rx,$group) [group_clock rx_clk$group "rx_clk\[$group\]"]
  set clocks(tx,$group) [group_clock tx_fwd_clk$group "tx_fwd_clk\[$group\]"]
}

# Read the stage's parasitics. A stage without SPEF is timed on placement
# estimates, unless it is routed, where an estimate would hide the wires.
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

# Find the worst slack at one window edge. Every port of the group must take
# part: RX ports start the paths, TX ports end them.
proc margin {direction group edge side} {
  upvar 1 ports ports clocks clocks
  set clock $clocks($direction,$group)
  set clock_name [get_name $clock]
  set names [lmap port $ports($direction,$group) {get_full_name $port}]
  if {$direction eq "rx"} {
    set ends [find_timing_paths -from $ports($direction,$group) -${edge}_to $clock -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -${edge}_to $clock -path_delay $side \
      -group_path_count 100000 -endpoint_path_count 1]
  }

  set worst {}
  set worst_pin {}
  set seen {}
  set transition [expr {$edge eq "rise" ? "^" : "v"}]
  foreach end $ends {
    if {[get_name [$end target_clk]] ne $clock_name || [[$end target_clk_edge] transition] ne $transition} {
      fail "$direction group $group $edge $side: a path is captured by [get_name [$end target_clk]] [[$end target_clk_edge] transition]"
    }
    set pin [get_full_name [get_property $end [expr {$direction eq "rx" ? "startpoint" : "endpoint"}]]]
    if {$pin ni $names} {
      fail "$direction group $group $edge $side: a path to $clock_name belongs to $pin, not to the group's ports"
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {abs($slack) > 1e6} {
      fail "$direction group $group $edge $side: $pin has no finite slack"
    }
    lappend seen $pin
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }

  set missing [lmap name $names {expr {$name in $seen ? [continue] : $name}}]
  if {[llength $missing]} {
    fail "$direction group $group $edge $side: no timed path at [llength $missing] of its ports, such as [lindex $missing 0]"
  }
  return [list $worst $worst_pin]
}

# Write one row per group, direction and edge
set report [open $::env(REPORT).part w]
puts $report "Lane window margins of $::env(DATABASE) at the $corner corner, parasitics from $parasitics"
puts $report [format "%-5s %-4s %-4s %9s %-14s %9s %s" group lane edge setup_ps setup_pin hold_ps hold_pin]
for {set group 0} {$group < 4} {incr group} {
  foreach direction {rx tx} {
    foreach edge {rise fall} {
      lassign [margin $direction $group $edge max] setup setup_pin
      lassign [margin $direction $group $edge min] hold hold_pin
      set row [format "%-5d %-4s %-4s %9.1f %-14s %9.1f %s" $group $direction $edge $setup $setup_pin $hold $hold_pin]
      puts $report $row
      puts $row
    }
  }
}
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
puts "Lane table of the $corner corner written to $::env(REPORT)"
