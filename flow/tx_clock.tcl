# TX launch tree

# The launch flops of every TX pin take tx_clk through one stage: a large
# buffer for each group in the middle of the group's data flops, on the
# tx_clk port net. In r17 a root, a trunk and a leaf buffer took about
# 100 ps of the 150 ps to the pins, and the span only about 20 ps. This
# file is sourced before the tree is built, to set the flops aside, and
# again after it, to build theirs.

set ::tx_group_cell BUFx24_ASAP7_75t_SL
set ::tx_flop_drive x4
set ::tx_pin_cell XNOR2x2_ASAP7_75t_SL
set ::tx_mix_cell XOR2x2_ASAP7_75t_R
set ::tx_output_cell BUFx6f_ASAP7_75t_SL
set ::tx_scan_cell BUFx2_ASAP7_75t_SL

# The forwarded clock's flops take tx_clk from the group buffer through two
# strong inverters, later than the data's flops. A data bit that switches
# through the XNOR's slow arc is compared with the clock's fast arc in the
# setup check, whose window is 20 ps narrower than the hold check's for the
# uncertainty, so the clock is moved into the middle. Behind the loaded group
# net, four inverters put the clock flops 35 ps after the last data flop,
# and the pins missed hold by 19.8 ps at SS (r18). INVx1 and INVx2, and a
# BUFx2, each took about 40 ps from the group buffer's output at its slow
# slew, and the pins missed hold by 9.0 and 10.8 ps with 18 to 21 ps of setup
# to spare (r19, r20). The strong pair is meant to take about 25 ps. After
# core_clk's routed balance, flow/tx_edges.tcl gives each clock flop a
# second inverter of its own.
set ::tx_clock_delay_cells {INVx4_ASAP7_75t_SL INVx4_ASAP7_75t_SL}

# The group nets are routed at twice the width and spacing. At the default
# width the wire took 26 ps to the far flops of a group at SS (r18).
set ::tx_spine_rule tx_spine

# Keep a new cell with its lane group, or legalisation puts it outside the
# lane region, away from the cells that it drives
proc tx_join {inst group} {
  set lane [[ord::get_db_block] findGroup lane_tx$group]
  if {$lane eq "NULL"} {
    utl::error FLW 943 "Lane group lane_tx$group is missing."
  }
  if {[$inst getGroup] eq "NULL"} {
    $lane addInst $inst
  }
}

# Collect the launch cells of one group, data and clock
proc tx_launch_cells {group} {
  set pattern [format {^u_tx_lane%d\.(g_pin\[[0-9]+\]\.u_data_out|u_clock_out)\.u_(rise|fall|pin|rise_mix|fall_mix)$} $group]
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc tx_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tx_swap {inst master} {
  set twin [[ord::get_db] findMaster $master]
  if {$twin eq "NULL"} {
    utl::error FLW 940 "No cell $master for [$inst getName]."
  }
  $inst swapMaster $twin
}

# Drive the scan input that a launch flop feeds through a buffer of its own.
# The chain may run to a flop of another group, and its wire would load the
# flop's output unlike any other.
proc tx_isolate_scan {inst group} {
  set block [ord::get_db_block]
  set output [[$inst findITerm QN] getNet]
  set scan_pins [lmap iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set iterm
  }]
  if {[llength $scan_pins] == 0} return
  set name "[string map {\\ {} [ _ ] _ . _} [$inst getName]]_scan"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::tx_scan_cell] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $net
  foreach iterm $scan_pins {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [tx_center $inst] x y
  $buffer setLocation $x [lindex [$inst getLocation] 1]
  $buffer setPlacementStatus PLACED
  tx_join $buffer $group
}

# Take the launch flops off tx_clk before the tree is built. Every launch
# cell, data and clock alike, takes one master again, since the floorplan's
# repair resized only the data's: the flops and XNORs SLVT and the flops the
# strongest drive, the port buffers of the TX pins a stronger SLVT buffer,
# and the XORs that load the flops' outputs the smaller input. Those cells
# and their nets are kept from repair, which would break the match.
proc tx_launch_set_aside {} {
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm tx_clk] getNet]
  array unset ::tx_launch_pins
  set count 0
  for {set group 0} {$group < 4} {incr group} {
    set ::tx_launch_pins($group) {}
    foreach inst [tx_launch_cells $group] {
      set master [[$inst getMaster] getName]
      if {[string match *_mix [$inst getName]]} {
        tx_swap $inst $::tx_mix_cell
        $inst setDoNotTouch 1
        continue
      }
      if {![string match SDF* $master]} {
        tx_swap $inst $::tx_pin_cell
        $inst setDoNotTouch 1
        continue
      }
      tx_swap $inst [regsub {x[0-9]_ASAP7_75t_.*$} $master "${::tx_flop_drive}_ASAP7_75t_SL"]
      set clock_pin [$inst findITerm CLK]
      if {[$clock_pin getNet] ne $clock_net} {
        utl::error FLW 941 "Launch flop [$inst getName] is not on the tx_clk net."
      }
      $clock_pin disconnect
      lappend ::tx_launch_pins($group) $clock_pin
      tx_isolate_scan $inst $group
      incr count
    }
    if {[llength $::tx_launch_pins($group)] != 66} {
      utl::error FLW 942 "TX group $group has [llength $::tx_launch_pins($group)] launch flops, not 66."
    }
  }

  set ports 0
  foreach term [$block getBTerms] {
    if {![string match {tx_data*} [$term getName]] && ![string match {tx_fwd_clk*} [$term getName]]} continue
    set net [$term getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ne $::tx_output_cell && [string match BUF* [[$driver getMaster] getName]]} {
          tx_swap $driver $::tx_output_cell
        }
        $driver setDoNotTouch 1
        [[$driver findITerm A] getNet] setDoNotTouch 1
        regexp {\[([0-9]+)\]} [$term getName] -> index
        tx_join $driver [expr {[string match tx_data* [$term getName]] ? $index / 32 : $index}]
        incr ports
      }
    }
    $net setDoNotTouch 1
  }
  puts "TX launch tree: $count launch flops set aside, $ports TX port drivers kept"
}

# Name each net apart from its driver, because the parasitics reader takes
# name:node for a pin when an instance bears the net's name
proc tx_buffer {master name input x y group} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$x - $width / 2}] $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  tx_join $buffer $group
  return $net
}

proc tx_average {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Gather the forwarded clock's launch cells, its flops, XNOR and mixing
# XORs, halfway between its port buffer and the group buffer, for the
# legalisation that follows to place. The global placement left them spread
# over up to 6 um in groups 2 and 3 of r88, and their forwarded clocks
# reached the pins 184.2 and 182.8 ps after the tx_clk pin at SS, against
# 177.1 ps in group 1, whose cells lay within 2 um of each other.
proc tx_compact_clock {group group_x group_y row_y row_height} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "tx_fwd_clk\[$group\]"] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 944 "tx_fwd_clk\[$group\] has no port buffer."
  }
  lassign [tx_center $driver] port_x port_y
  set x [expr {($port_x + $group_x) / 2}]
  set y [expr {$row_y + round(double(($port_y + $group_y) / 2 - $row_y) / $row_height) * $row_height}]
  set cells [lmap inst [tx_launch_cells $group] {
    if {![string match *u_clock_out* [$inst getName]]} continue
    set inst
  }]
  if {[llength $cells] != 5} {
    utl::error FLW 945 "The forwarded clock of group $group has [llength $cells] launch cells, not 5."
  }
  foreach inst $cells {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  }
  return [list $x $y]
}

# Build the tree once the other clocks have theirs. Each group's buffer
# stands in the middle of its data flops and takes the tx_clk port net.
# Beside the pin, group 0's buffer drove 22 um of wire, and its far flops
# saw 60.2 ps of clock slew at TT (r33). A root buffer beside the pin added
# 15 ps to the TX pins (r34), and two buffers a group, each over half of
# the flops, took the window's hold at SS to 0.0 ps (r35). The tree
# builder's root of tx_clk stays on the port as well: behind a launch root,
# the other tx_clk registers and their mean arrival came so late that TX
# pins and scan hops out of the launch flops missed hold in shift mode. The
# flops and their output nets are kept from repair.
proc tx_launch_tree {} {
  set block [ord::get_db_block]
  create_ndr -name $::tx_spine_rule -width {*2} -spacing {*2}
  set port_net [[$block findBTerm tx_clk] getNet]
  set row_y [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  for {set group 0} {$group < 4} {incr group} {
    set flops {}
    set clock_flops {}
    foreach pin $::tx_launch_pins($group) {
      set entry [concat [tx_center [$pin getInst]] [list $pin]]
      if {[string match *u_clock_out* [[$pin getInst] getName]]} {
        lappend clock_flops $entry
      } else {
        lappend flops $entry
      }
    }

    # Group buffer on the row nearest the data flops' middle
    lassign [tx_average $flops] x y
    set y [expr {$row_y + round(double($y - $row_y) / $row_height) * $row_height}]
    lassign [tx_compact_clock $group $x $y $row_y $row_height] clock_x clock_y
    set net [tx_buffer $::tx_group_cell tx_launch_drive$group $port_net $x $y $group]
    assign_ndr -ndr $::tx_spine_rule -net [$net getName]
    foreach member $flops {
      [lindex $member 2] connect $net
    }

    # The first delay cell abuts the group buffer on the side of the clock's
    # cells, so that it takes the group net at the buffer's output, and the
    # second stands among the clock's cells. In r89, a trial, the first
    # delay cell stood by the clock flops of the placement, and the group
    # net reached it 4.5 to 5.2 ps after the buffer's output in groups 2 and
    # 3, against 1.0 ps in group 1 (run record r90).
    set side [expr {$clock_x >= $x ? 1 : -1}]
    set buffer_width [[[ord::get_db] findMaster $::tx_group_cell] getWidth]
    set stage 0
    foreach cell $::tx_clock_delay_cells {
      if {$stage == 0} {
        set width [[[ord::get_db] findMaster $cell] getWidth]
        set place [list [expr {$x + $side * ($buffer_width + $width) / 2}] $y]
      } else {
        set place [list $clock_x $clock_y]
      }
      set net [tx_buffer $cell tx_launch_delay${group}_$stage $net {*}$place $group]
      incr stage
    }
    foreach member $clock_flops {
      [lindex $member 2] connect $net
    }

    foreach pin $::tx_launch_pins($group) {
      set inst [$pin getInst]
      $inst setDoNotTouch 1
      [[$inst findITerm QN] getNet] setDoNotTouch 1
    }
  }

  global_connect
  puts "TX launch tree: a buffer in the middle of each group's data flops, and 4 delay chains to the forwarded clocks' flops"
}

if {[info exists ::tx_launch_pins]} {
  tx_launch_tree
} else {
  tx_launch_set_aside
}
