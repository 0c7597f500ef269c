# After global placement

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]

# The hazard table's placement guide ends here, so that the placement below
# goes on from the table's places by its ways without the region's bounds
# (flow/hazard_guide.tcl)
source [file join [file dirname [info script]] hazard_guide.tcl]
hazard_guide::remove

# Place the logic again around the spare islands, which stay where they are.
# Legalized into the placed logic, the islands pushed the densest control
# logic aside and cost about 1,000 more repair buffers than r66 (r68 to
# r70); placed again around them, the trial layout had 10,936 in all.
set spare_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend spare_cells $inst
  }
}
global_placement -incremental -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -timing_driven -keep_resize_below_overflow 0
foreach inst $spare_cells {
  $inst setPlacementStatus PLACED
}
