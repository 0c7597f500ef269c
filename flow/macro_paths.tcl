# Worst paths from and to each register file at one corner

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

# The register files, by their masters
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend macros [$inst getName]
  }
}
if {![llength $macros]} {
  fail "no register file in $::env(DATABASE)"
}

# Worst path out of each macro's read data and into its inputs
set delay [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
set report [open $::env(REPORT) w]
puts $report [format "%-6s %-4s %-5s %-34s %9s  %-40s %9s  %s" mode corner check macro out_ps "out endpoint" in_ps "in startpoint"]
foreach macro [lsort $macros] {
  set row {}
  foreach side {from to} {
    set pins [get_pins -quiet [expr {$side eq "from" ? "$macro/rdata_out*" : "$macro/*"}] -filter "direction == [expr {$side eq "from" ? "output" : "input"}]"]
    if {![llength $pins]} {
      fail "no [expr {$side eq "from" ? "output" : "input"}] pins on $macro"
    }
    set path [lindex [find_timing_paths -path_delay $delay -$side $pins] 0]
    if {$path eq ""} {
      fail "no timed path $side $macro"
    }
    set far [expr {$side eq "from" ? [get_full_name [get_property $path endpoint]] : [get_full_name [get_property $path startpoint]]}]
    lappend row [format %.1f [get_property $path slack]] $far
  }
  puts $report [format "%-6s %-4s %-5s %-34s %9s  %-40s %9s  %s" $::env(MODE_NAME) $::env(CORNER_NAME) $check $macro {*}$row]
}
close $report
