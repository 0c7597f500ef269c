# TX forwarded clock edges

# The forwarded clock rises through the XNOR's fast arcs and falls through
# its slow ones, while a data bit takes either, so behind one delay chain
# its rising edge stood early in the data window and its falling edge late.
# At SS in r97 the rising edges left 10.1 to 13.1 ps of setup against 19.2
# to 23.6 ps of hold, the falling edges 15.7 to 19.0 ps of setup against 9.3
# to 13.4 ps of hold, and the falling edges reached the pins last, 178.8 to
# 181.8 ps after the tx_clk pin. The first delay inverter therefore feeds a
# second one for each clock flop: the smallest for the rising flop, which
# holds its edge back, and a stronger one for the falling flop, which it
# drives alone.
namespace eval tx_edges {}
set ::tx_edges::rise_delay_cell INVx1_ASAP7_75t_SL
set ::tx_edges::fall_delay_cell INVx2_ASAP7_75t_SL

# This runs on the routed layout after core_clk's balance, and its cells
# take free sites only, so that no other cell or route moves. Any change
# ahead of the tree step's repairs or of global routing turns their whole
# course and the routed balance with it (r95). In two trials on r97's
# placement that moved these cells into free sites after the tree step's
# repairs, core_clk's skew came to 76.2 and 84.2 ps at SS against 78.2 ps.

# Find the nearest free site in the cell's lane region
proc tx_edges::free_site {inst x y} {
  set block [ord::get_db_block]
  set reach [expr {4 * [$block getDbUnitsPerMicron]}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set bounds [lindex [[[$inst getGroup] getRegion] getBoundaries] 0]

  # Collect the cells around the point
  set taken {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box xMax] <= $x - $reach - $width || [$box xMin] >= $x + $reach + $width} continue
    if {[$box yMax] <= $y - $reach || [$box yMin] >= $y + $reach + $height} continue
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Try every site of the rows within reach
  set best {}
  set best_cost {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > $reach || $row_y < [$bounds yMin] || $row_y + $height > [$bounds yMax]} continue
    set site [[$row getSite] getWidth]
    set low [expr {max([$row_box xMin], [$bounds xMin], $x - $reach)}]
    set low [expr {[$row_box xMin] + (($low - [$row_box xMin] + $site - 1) / $site) * $site}]
    set high [expr {min([$row_box xMax], [$bounds xMax], $x + $reach + $width)}]
    for {set left $low} {$left + $width <= $high} {incr left $site} {
      set cost [expr {abs($left - $x) + abs($row_y - $y)}]
      if {$best_cost ne "" && $cost >= $best_cost} continue
      set free 1
      foreach box $taken {
        lassign $box x0 y0 x1 y1
        if {$x0 < $left + $width && $x1 > $left && $y0 < $row_y + $height && $y1 > $row_y} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $left $row_y [$row getOrient]]
        set best_cost $cost
      }
    }
  }
  return $best
}

# Place a cell beside the pin that it meets: at a driver's output edge or
# a load's input edge
proc tx_edges::beside {inst other edge} {
  set box [$other getBBox]
  set mirrored [expr {[$other getOrient] in {MY R180}}]
  if {($edge eq "output") != $mirrored} {
    set x [$box xMax]
  } else {
    set x [expr {[$box xMin] - [[$inst getMaster] getWidth]}]
  }
  set place [free_site $inst $x [$box yMin]]
  if {$place eq ""} {
    utl::error FLW 947 "No free site within 4 um of [$other getName] for [$inst getName]."
  }
  lassign $place left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

# Split each group's chain, and return the nets to route again
proc tx_edges::run {} {
  set block [ord::get_db_block]
  set nets {}
  for {set group 0} {$group < 4} {incr group} {
    set first [$block findInst tx_launch_delay${group}_0]
    set rise_delay [$block findInst tx_launch_delay${group}_1]
    set rise [$block findInst u_tx_lane$group.u_clock_out.u_rise]
    set fall [$block findInst u_tx_lane$group.u_clock_out.u_fall]
    if {"NULL" in [list $first $rise_delay $rise $fall]} {
      utl::error FLW 948 "The delay chain of TX group $group is missing."
    }

    # Give the falling flop an inverter of its own
    set fall_delay [odb::dbInst_create $block [[ord::get_db] findMaster $::tx_edges::fall_delay_cell] tx_launch_delay${group}_2]
    set net [odb::dbNet_create $block tx_launch_delay${group}_2_out]
    $net setSigType CLOCK
    [$fall_delay findITerm A] connect [[$first findITerm Y] getNet]
    [$fall_delay findITerm Y] connect $net
    $fall setDoNotTouch 0
    [$fall findITerm CLK] disconnect
    [$fall findITerm CLK] connect $net
    $fall setDoNotTouch 1
    $fall_delay setDoNotTouch 1
    [$rise_delay getGroup] addInst $fall_delay

    # Shrink the rising flop's inverter
    $rise_delay setDoNotTouch 0
    $rise_delay swapMaster [[ord::get_db] findMaster $::tx_edges::rise_delay_cell]
    $rise_delay setDoNotTouch 1

    # Stand each inverter at its flop's clock pin, and each flop's scan
    # buffer at its output. The gathering of the clock's cells left the
    # buffers where the placement had put the flops, with up to 12 um of
    # wire on the flops' outputs in r97.
    beside $rise_delay $rise input
    beside $fall_delay $fall input
    set moved [list $rise_delay $fall_delay]
    foreach flop [list $rise $fall] {
      foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set scan [$iterm getInst]
        if {[$iterm isInputSignal] && [string match *_scan [$scan getName]]} {
          beside $scan $flop output
          lappend moved $scan
        }
      }
    }

    # Collect their nets
    foreach inst $moved {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend nets $net
        }
      }
    }
  }
  global_connect
  check_placement
  set nets [lsort -unique $nets]
  puts "TX forwarded clocks: each edge on a delay inverter of its own, [llength $nets] nets to route again"
  return $nets
}
