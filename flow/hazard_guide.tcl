# Placement guide of the hazard table: its logic by its ways during the
# main global placement

# The table's valid, owned and wake bits meet the four ways' read data every
# cycle, and the ways' pins face the two channels between them (macros.tcl).
# Left to itself, the global placer put most of the table south of the
# register file band in r79 and r81, between the lanes and about 50 um from
# its ways, and neither routed layout closed (runs/r81.rst).
#
# The guide is a region over the ways and the channels between them, from
# the ways' lower edge to the core's top, with a strip on each side as wide
# as the table needs to fill the free sites at CIOA_HAZARD_GUIDE_DENSITY, and
# the ways join its group. The global placer keeps every other cell out of a
# region's boxes, and places a group on the sites that the group's own fixed
# cells leave.
#
# The region bounds the main global placement only (3_3): place_finish.tcl
# removes it before the incremental placement around the spare islands,
# which goes on from the table's places by its ways and spreads it where its
# wires lead. Kept through that placement too (r83, density 0.4), the table
# stayed packed between its ways and global routing found 21.4% of the die
# above capacity. Removed before it, the layouts of r84 (0.4) and r85 (0.2)
# routed, and the flow's routed timing met, in r85 with no routed repair.
# The regions tried before (r82) differed in two ways: the ways were not in
# the group, so the table spread over them, and the region stayed through
# every later step, where legalization bars every cell outside the group,
# clock and repair buffers among them, from the box.

namespace eval hazard_guide {}

proc hazard_guide::create {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {![info exists ::env(CIOA_HAZARD_GUIDE_DENSITY)]} {
    utl::error FLW 932 "No CIOA_HAZARD_GUIDE_DENSITY given."
  }
  set density $::env(CIOA_HAZARD_GUIDE_DENSITY)

  set cells {}
  set ways {}
  set area 0.0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![string match u_core.u_hazard.* $name]} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend ways $inst
    } else {
      lappend cells $inst
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  if {[llength $ways] != 4 || [llength $cells] == 0} {
    utl::error FLW 931 "The hazard guide finds [llength $ways] ways and [llength $cells] cells."
  }

  # The ways' span and the free sites between them
  set low {}
  set high {}
  set bottom {}
  set way_area 0.0
  foreach way $ways {
    set box [$way getBBox]
    set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
    set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
    set way_area [expr {$way_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
  set top [$core yMax]
  set height [expr {double($top - $bottom) / $dbu}]
  set free [expr {double($high - $low) / $dbu * $height - $way_area}]

  # Strips on both sides for the rest, in whole sites
  set site 0.054
  set side [expr {max(0.0, ($area / $density - $free) / (2 * $height))}]
  set side [expr {ceil($side / $site - 1e-6) * $site}]
  set box [list [expr {max([$core xMin], $low - round($side * $dbu))}] $bottom \
    [expr {min([$core xMax], $high + round($side * $dbu))}] $top]
  set free [expr {$free + 2 * $side * $height}]

  set region [odb::dbRegion_create $block hazard_guide]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region hazard_guide]
  foreach inst [concat $ways $cells] {
    $group addInst $inst
  }
  puts [format "Hazard guide: %d cells, %.0f um2, x %.1f to %.1f um, y %.1f to %.1f um, strips of %.2f um, %.0f um2 free, %.0f%% full" \
    [llength $cells] $area {*}[lmap i {0 2 1 3} {expr {double([lindex $box $i]) / $dbu}}] $side $free [expr {100.0 * $area / $free}]]
}

# Remove the guide, keeping every cell where the placer put it
proc hazard_guide::remove {} {
  set block [ord::get_db_block]
  set region [$block findRegion hazard_guide]
  if {$region eq "NULL"} {
    utl::error FLW 933 "The hazard guide is missing at the end of global placement."
  }
  set inside 0
  set count 0
  set group [$block findGroup hazard_guide]
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr count
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      incr inside
    }
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "Hazard guide removed: $inside of $count cells of the table placed inside it"
}
