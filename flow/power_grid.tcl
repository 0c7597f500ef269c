# Static drop estimate of the power grid

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DATABASE) $::env(SDC)
estimate_parasitics -placement

# The platform gives M8 and M9 no resistance; take the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each register file takes the 2 mW that the specification allows for it
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach corner {slow fast} {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.002 -corner $corner
    }
  }
}

# Feed each net over its M9 straps, where the block's supply pins lie
set report [open $::env(REPORT) w]
foreach net {VDD VSS} {
  with_output_to_variable text {
    analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $::env(REPORT).$net.csv
  }
  puts $text
  puts $report "$net\n$text"
}
close $report
