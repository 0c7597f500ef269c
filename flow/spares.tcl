# Spare cell islands

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Kinds and counts of an island, and the tile, count and reach rules that
# place the islands. Every input is tied low through the island's own tie
# cell, and every output stays open.
set spare_kinds {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2  NOR2x1_ASAP7_75t_R  2
  inv   INVx1_ASAP7_75t_R   2
  buf   BUFx2_ASAP7_75t_R   1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  xnor2 XNOR2x1_ASAP7_75t_R 1
  dff   DFFHQNx1_ASAP7_75t_R 2
}
set tie_master TIELOx1_ASAP7_75t_R
set tile [expr {round($::env(CIOA_SPARE_TILE) * $dbu)}]
set tile_least $::env(CIOA_SPARE_LEAST)
set tile_dense $::env(CIOA_SPARE_DENSE)
set reach [expr {$::env(CIOA_SPARE_REACH) * $dbu}]
set units $::env(CIOA_CONTROL_UNITS)

# Gather the control units' registers
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $units {
    if {[string match "$unit.*" $name]} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}
if {[llength $registers] == 0} {
  utl::error FLW 960 "No registers of the control units $units."
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc nearest {point islands} {
  set best Inf
  foreach island $islands {
    set best [expr {min($best, hypot([lindex $point 0] - [lindex $island 0], [lindex $point 1] - [lindex $island 1]))}]
  }
  return $best
}

# One island at the middle of each tile's control registers, two where the
# tile is dense, split across its longer side
set tiles {}
foreach point $registers {
  dict lappend tiles [list [expr {int([lindex $point 0] / $tile)}] [expr {int([lindex $point 1] / $tile)}]] $point
}
set islands {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set points [dict get $tiles $key]
  if {[llength $points] < $tile_least} continue
  if {[llength $points] <= $tile_dense} {
    lappend islands [centroid $points]
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -real -index $axis $points]
  set half [expr {[llength $points] / 2}]
  lappend islands [centroid [lrange $points 0 [expr {$half - 1}]]]
  lappend islands [centroid [lrange $points $half end]]
}

# Add islands for registers beyond the reach, at the middle of their group
while 1 {
  set far {}
  foreach point $registers {
    if {[nearest $point $islands] > $reach} {
      lappend far $point
    }
  }
  if {[llength $far] == 0} break
  set first [lindex $far 0]
  set group {}
  foreach point $far {
    if {hypot([lindex $point 0] - [lindex $first 0], [lindex $point 1] - [lindex $first 1]) <= $reach} {
      lappend group $point
    }
  }
  lappend islands [centroid $group]
}

# Keep each island clear of the macros' halos and inside the core
set island_width [expr {round(3.3 * $dbu)}]
set island_height [expr {round(0.54 * $dbu)}]
set clearance [expr {round(2.2 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $clearance - $island_width / 2}] [expr {[$box yMin] - $clearance - $island_height / 2}] \
    [expr {[$box xMax] + $clearance + $island_width / 2}] [expr {[$box yMax] + $clearance + $island_height / 2}]]
}
set moved 0
set placed {}
foreach island $islands {
  lassign $island x y
  set x [expr {min(max($x, [$core xMin] + $island_width / 2 + $clearance), [$core xMax] - $island_width / 2 - $clearance)}]
  set y [expr {min(max($y, [$core yMin] + $island_height + $clearance), [$core yMax] - $island_height - $clearance)}]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set steps [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1]
      set best {}
      foreach {distance nx ny} $steps {
        if {$nx < [$core xMin] + $island_width || $nx > [$core xMax] - $island_width || $ny < [$core yMin] + $island_height || $ny > [$core yMax] - $island_height} continue
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $nx $ny]
        }
      }
      lassign $best distance x y
      incr moved
    }
  }
  lappend placed [list $x $y]
}

# Check the reach of the final island places
set worst 0.0
foreach point $registers {
  set worst [expr {max($worst, [nearest $point $placed])}]
}
if {$worst > 25.0 * $dbu} {
  utl::error FLW 961 [format "A control register lies %.1f um from its nearest spare island." [expr {$worst / $dbu}]]
}

# Create each island's cells in two rows from its lower left corner, snapped
# to the sites, and tie their inputs low. The gates stay untouched by every
# repair. The flops stay free, since the tree builder stops on an untouchable
# register.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_width [expr {round(3.0 * $dbu)}]
set cells 0
set index 0
foreach island $placed {
  lassign $island x y
  set prefix [format "spare_%02d" $index]
  set left [expr {[$core xMin] + (round($x - $island_width / 2) - [$core xMin]) / $site_width * $site_width}]
  set bottom [expr {[$core yMin] + (round($y - $island_height / 2) - [$core yMin]) / $row_height * $row_height}]
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm L] connect $tie_net
  set cursor_x $left
  set cursor_y $bottom
  $tie setLocation $cursor_x $cursor_y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set cursor_x [expr {$cursor_x + [[$tie getMaster] getWidth]}]
  foreach {kind master_name count} $spare_kinds {
    set master [$db findMaster $master_name]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      if {$cursor_x + [$master getWidth] > $left + $row_width} {
        set cursor_x $left
        set cursor_y [expr {$cursor_y + $row_height}]
      }
      $inst setLocation $cursor_x $cursor_y
      $inst setPlacementStatus PLACED
      if {$kind ne "dff"} {
        $inst setDoNotTouch 1
      }
      set cursor_x [expr {$cursor_x + [$master getWidth]}]
      incr cells
    }
  }
  $tie_net setDoNotTouch 1
  incr index
}
# Join the new cells' supply pins to the grid
global_connect

puts [format "Spare cells: %d islands of %d cells and a tie cell, %d moved off the macros, control registers within %.1f um" \
  [llength $placed] [expr {$cells / [llength $placed]}] $moved [expr {$worst / $dbu}]]
