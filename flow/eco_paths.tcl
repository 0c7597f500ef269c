# Patched paths of an ECO at one corner

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# Load one corner alone, as sign-off times it
set corner $::env(CLOCK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(DATABASE)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
if {![file exists $::env(SPEF)]} {
  fail "no SPEF $::env(SPEF)"
}
read_spef $::env(SPEF)

# The input pins that the patch joins to a net
set pins {}
set file [open $::env(ECO_PATCH)]
foreach line [split [read $file] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line {}]]
  if {[lindex $words 0] ne "join"} continue
  set pin [get_pins -quiet [lindex $words 1]]
  if {$pin eq ""} {
    fail "no pin [lindex $words 1] in the patched layout"
  }
  if {[get_property $pin direction] eq "input"} {
    lappend pins $pin
  }
}
close $file
if {![llength $pins]} {
  fail "the patch joins no input pin"
}

# Worst setup and hold path through each pin
set report [open $::env(REPORT) w]
puts $report [format "%-6s %-4s %-34s %9s %9s  %s" mode corner pin setup_ps hold_ps "setup endpoint"]
foreach pin $pins {
  set figures {}
  set endpoint ""
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -through $pin] 0]
    if {$path eq ""} {
      lappend figures "untimed"
      continue
    }
    lappend figures [format %.1f [get_property $path slack]]
    if {$delay eq "max"} {
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  puts $report [format "%-6s %-4s %-34s %9s %9s  %s" $::env(MODE_NAME) $::env(CORNER_NAME) [get_full_name $pin] {*}$figures $endpoint]
}
close $report
