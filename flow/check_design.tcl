# Design checks on a placed database, in one mode

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(DATABASE)
set mode $::env(MODE)
puts "Constraints of [file tail $mode]"
read_sdc $mode
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  upvar 1 failures failures
  puts "FAIL $message"
  incr failures
}

# Endpoints without a check, less the ports that carry a clock and the pins
# that only a path delay bounds
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set loose {}
set spare_ends 0
with_output_to_variable found { check_setup -verbose -unconstrained_endpoints }
foreach line [split $found "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string first " " $name] >= 0 || $name in $sources} continue

  # Spare flops have their clock tied low until a fix uses them
  if {[string match spare_* $name]} {
    incr spare_ends
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] && [llength [find_timing_paths -to $pins -path_delay min_max]]} continue
  lappend loose $name
}
# An endpoint left open here may be timed in another mode, as the scan
# ports are in shift only, so the make target compares the modes' lists
set file [open $::env(LOOSE) w]
puts $file [join $loose "\n"]
close $file
puts "[llength $loose] endpoints without a check in this mode, and $spare_ends of spare flops"

# Macros: fixed, inside the core, upright or mirrored, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro [$inst getName] is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}
puts "Checked [llength $macros] macros"

# Supplies: every supply pin on its net, and each net's grid in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins are not on a supply net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  } else {
    puts "pass supply $net is connected"
  }
}

if {$failures} {
  puts "Design checks: $failures failed"
  exit 1
}
puts "Design checks passed"
