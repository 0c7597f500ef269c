# Repair cells of a stage by kind

read_db $::env(RESULTS_DIR)/$::env(DATABASE)

# Kinds by the name that each step gives its cells
set kinds {
  hold      "hold repair"
  rebuffer  "setup repair, buffers"
  split     "setup repair, split loads"
  remap     "setup repair, rebuilt logic"
  clone     "setup repair, copied gates"
  wire      "wire repair"
  max_cap   "capacitance repair"
  max_length "length repair"
  load_slew "slew repair"
  fanout    "fanout repair"
  input     "input port buffers"
  output    "output port buffers"
  port_buffer "kept port buffers"
  eco_hold  "routed ECO hold buffers"
}
set counts {}
set buffers 0
set inverters 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP|PHY)} [$inst getName]] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr cells
  foreach {prefix label} $kinds {
    if {[string match "${prefix}*" [$inst getName]]} {
      dict incr counts $prefix
      if {[string match BUF* $master] || [string match HB* $master]} {
        incr buffers
      } elseif {[string match INV* $master]} {
        incr inverters
      }
      break
    }
  }
}

set report [open $::env(REPORT) w]
puts $report "Repair cells of $::env(DATABASE), $cells cells without taps and fill"
foreach {prefix label} $kinds {
  if {[dict exists $counts $prefix]} {
    puts $report [format "  %-30s %-12s %7d" $label "${prefix}*" [dict get $counts $prefix]]
  }
}
puts $report [format "  %-43s %7d" "all of these" [tcl::mathop::+ 0 {*}[dict values $counts]]]
puts $report [format "  %-43s %7d" "of which buffers and inverters" [expr {$buffers + $inverters}]]
close $report
