# The pins that hold cells pad, with the hold slack of each at one corner

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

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
if {![file exists $::env(SPEF)]} {
  fail "no parasitics $::env(SPEF)"
}
read_spef $::env(SPEF)

# Each pin that a hold cell drives and that is no hold cell's own, with the
# hold cells that lead to it
set block [ord::get_db_block]
set pins [dict create]
proc chain_length {inst} {
  set count 1
  set driver_net [[$inst findITerm A] getNet]
  while {$driver_net ne "NULL"} {
    set next ""
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal] && [string match hold* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    incr count
    set driver_net [[$next findITerm A] getNet]
  }
  return $count
}
set cells 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr cells
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "hold cell [$inst getName] drives nothing"
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} continue
    dict set pins "[$load getName]/[[$iterm getMTerm] getName]" [list [[$load getMaster] getName] [chain_length $inst]]
  }
  foreach bterm [[$output getNet] getBTerms] {
    dict set pins [$bterm getName] [list port [chain_length $inst]]
  }
}

set report [open $::env(REPORT) w]
puts $report "# hold cells $cells, corner $corner, mode [file tail $::env(MODE_SDC)], parasitics [file tail $::env(SPEF)]"
dict for {name entry} $pins {
  lassign $entry master chain
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "no pin $name in the timer"
  }
  set path [lindex [find_timing_paths -to $pin -path_delay min] 0]
  set slack none
  if {$path ne ""} {
    set slack [format %.1f [get_property $path slack]]
  }
  puts $report [join [list $name $master $chain $slack] \t]
}
close $report
puts "Hold cells: $cells before [dict size $pins] pins at $corner"
