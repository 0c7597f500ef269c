# Global routing completion

# Repair the scan inputs' hold with their own margin, then route the nets
# that the new buffers cut
unset_path_exceptions -hold -to $::scan_inputs
estimate_parasitics -global_routing
global_route -start_incremental
set hold_cells [get_lib_cells $::env(CIOA_HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(CIOA_SCAN_HOLD_MARGIN) -verbose
set_dont_use $hold_cells

# Take out the hold cells that the global routes show are not needed. The
# tree step repairs hold on placement estimates, this step again on the
# routes, and cells of the first repair stay where the routes have none to
# mend: 2,131 of the 2,501 pins that hold cells padded in r42 kept 30 ps or
# more of hold slack in the final layout. A cell goes where the hold slack
# through it, less its own delay, keeps the margin and 5 ps more at both
# corners; the cells with most slack go first, each judged after the last.
proc min_arrival {pin} {
  set earliest ""
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge min]
    if {$path ne "NULL"} {
      set time [sta::time_sta_ui [$path arrival]]
      if {$earliest eq "" || $time < $earliest} {
        set earliest $time
      }
    }
  }
  return $earliest
}
proc hold_slack_through {pin {corner ""}} {
  set options {}
  if {$corner ne ""} {
    set options [list -corner $corner]
  }
  set path [lindex [find_timing_paths -through $pin -path_delay min {*}$options] 0]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}
set keep [expr {$::env(HOLD_SLACK_MARGIN) + 5}]
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} continue
  set slack [hold_slack_through [get_pins [$inst getName]/Y]]
  if {$slack ne "" && $slack > $keep} {
    lappend candidates [list $slack [$inst getName]]
  }
}
set removed 0
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  set name [lindex $candidate 1]
  set output [get_pins $name/Y]
  set input_time [min_arrival [get_pins $name/A]]
  set output_time [min_arrival $output]
  if {$input_time eq "" || $output_time eq ""} continue

  # The cell's delay is read at the fast corner and taken as 2.5 times that
  # at the slow one
  set delay [expr {$output_time - $input_time}]
  set fast [hold_slack_through $output fast]
  set slow [hold_slack_through $output slow]
  if {$fast eq "" || $slow eq "" || $fast - $delay < $keep || $slow - 2.5 * $delay < $keep} continue
  remove_buffers [get_cells $name]
  incr removed
}
puts "Hold cells: $removed of [llength $candidates] with more than $keep ps of hold slack taken out"
estimate_parasitics -global_routing
report_worst_slack -min
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_scan_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min
