# Core outline from the netlist

# The core holds the standard cells after the scan swap, the taps and the
# macros at this utilization, in a rectangle twice as wide as it is tall.
set utilization 0.53
set aspect 2.0
set margin 2.16
set row_pair 0.54
set site_width 0.054
set tap_distance 25.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum the cells and what the scan swap will add to them
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(.+)$} [$master getName] -> edge drive flavor]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
  }
}

# Estimate the taps: one at each row end and one every tap distance
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set height [expr {sqrt(($cell_area + $scan_area + $macro_area) / $utilization / $aspect)}]
set rows [expr {$height * $dbu / [$tap getHeight]}]
set taps_per_row [expr {ceil($aspect * $height / $tap_distance) + 2}]
set tap_area [expr {$rows * $taps_per_row * [master_area $tap]}]

# Round the height down to whole row pairs, so that the die never exceeds
# the area that the utilization gives. Rounded to the nearest pair, the
# netlist of r58 (0.6% larger than at the freeze) took the die to 36,448
# um2, over the 36,200 um2 of the outline's goal.
set total [expr {$cell_area + $scan_area + $tap_area + $macro_area}]
set height [expr {sqrt($total / $utilization / $aspect)}]
set height [expr {floor($height / $row_pair) * $row_pair}]
set width [expr {round($aspect * $height / $site_width) * $site_width}]

set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

puts [format "Outline: cells %.0f um2, scan swap %.0f um2, taps %.0f um2, macros %.0f um2" \
  $cell_area $scan_area $tap_area $macro_area]
puts [format "Outline: core %.3f x %.3f um at %.1f%% utilization" $width $height \
  [expr {100.0 * $total / ($width * $height)}]]
