# Timing of a placed database by clock

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DATABASE) $::env(SDC)
estimate_parasitics -placement

set report $::env(REPORT)
set file [open $report w]
foreach corner {slow fast} {
  foreach group [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach side {max min} {
      set paths [find_timing_paths -path_group $group -corner $corner -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set total 0.0
      foreach path $paths {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
      }
      if {![llength $paths]} {
        set paths [find_timing_paths -path_group $group -corner $corner -path_delay $side -group_path_count 1]
      }
      if {![llength $paths]} continue
      set path [lindex $paths 0]
      puts $file [format "%-5s %-12s %-4s worst %9.1f ps  total %11.1f ps  %s -> %s" $corner $group $side \
        [sta::time_sta_ui [$path slack]] $total [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
  }
}
close $file

report_checks -corner slow -path_delay max -group_path_count 20 -format end > $report.setup_ends
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} > $report.setup_paths
report_checks -corner fast -path_delay min -group_path_count 5 > $report.hold_paths
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
