# Clock tree completion and timing repair

set block [ord::get_db_block]

# Hang the ctrl_clk gate on the core_clk tree net whose arrival puts the
# ctrl registers with the core registers, through a buffer of its own beside
# the net's driver, so that the tree itself takes no load. The gate and its
# tree take what the ctrl registers see from the gate's own output, and about
# 25 ps more for the gate and 20 ps for the buffer.
estimate_parasitics -placement
proc latest {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}
proc mean_latest {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [latest $pin]
    if {$time eq ""} continue
    set total [expr {$total + $time}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 942 "No clock arrival at any of [llength $pins] clock pins."
  }
  return [expr {$total / $count}]
}
set core_mean [mean_latest [all_registers -clock [get_clocks core_clk] -clock_pins]]
set ctrl_tree [mean_latest [all_registers -clock [get_clocks ctrl_clk] -clock_pins]]
set target [expr {$core_mean - $ctrl_tree - 25 - 20}]
set gate_inst [$block findInst $::ctrl_gate]
set gate_box [$gate_inst getBBox]
set best {}
set best_cost {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*core_clk [$inst getName]]} continue
  set box [$inst getBBox]
  set distance [expr {double(abs([$box xMin] - [$gate_box xMin]) + abs([$box yMin] - [$gate_box yMin])) / [$block getDbUnitsPerMicron]}]
  set cost [expr {abs([latest [get_pins [$inst getName]/Y]] - $target) + 0.1 * $distance}]
  if {$best_cost eq "" || $cost < $best_cost} {
    set best $inst
    set best_cost $cost
  }
}
set best_box [$best getBBox]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] ctrl_gate_clock]
$tap setLocation [$best_box xMin] [$best_box yMin]
$tap setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block ctrl_gate_clock_net]
$tap_net setSigType CLOCK
[$tap findITerm A] connect [[$best findITerm Y] getNet]
[$tap findITerm Y] connect $tap_net
[$gate_inst findITerm CLK] connect $tap_net
estimate_parasitics -placement
puts [format "Clock tree: %s behind %s, ctrl registers at %.1f ps against the core registers' %.1f ps" $::ctrl_gate \
  [$best getName] [mean_latest [all_registers -clock [get_clocks ctrl_clk] -clock_pins]] $core_mean]

# Give each register file a buffer of its own beside its clock pins, fed
# from the nearby core_clk tree net whose arrival puts its pins with the
# core registers, about 40 ps for the buffer and the pins' load. Hung on a
# leaf net itself, the hazard ways loaded one leaf with six pins and 48 um of
# wire, and reached 424 ps. Fed from the net above the nearest leaf buffer,
# the register files were the latest core_clk sinks, 15 ps after the latest
# flop, and the skew reached 84 ps at SS (r30).
#
# A port's clock gate stands beside the register file's pins too, as the
# kit's strongest SLVT gate, which tracks the SLVT tree across the corners
# and drives the pin's 25 fF with a sharp edge. The ICGx2 of r41 to r58 took
# 69 ps at SS and left 68 to 70 ps of slew on the pins at TT, over the 60 ps
# cap (r58). With 25 ps allowed for it the register files came 3 to 38 ps
# after the latest flop (r41). A feed picked by a guessed delay
# missed by up to 19 ps, and one picked again, for its miss or by a delay
# fitted to distance, by up to 27 (r42, r43). So each register file tries
# the eight feeds nearest in guessed arrival, timed one by one, and keeps
# the best.
set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm macro_name
  dict lappend macro_pins $macro_name $iterm
}
set feeds {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_*core_clk [$inst getName]]} {
    set box [$inst getBBox]
    lappend feeds [list [[$inst findITerm Y] getNet] [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] [latest [get_pins [$inst getName]/Y]]]
  }
}
proc hang_on {buffer feed} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect [lindex $feed 0]
}
set regfile_buffers 0
dict for {name iterms} $macro_pins {
  set macro [$block findInst $name]
  set pin_x 0
  set pin_y 0
  set clock_pins {}
  foreach pin {rclk wclk} {
    set box [[$macro findITerm $pin] getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend clock_pins [get_pins "[$macro getName]/$pin"]
  }
  set pin_x [expr {$pin_x / 2}]
  set pin_y [expr {$pin_y / 2}]
  set gate_delay 0
  foreach iterm $iterms {
    set gate [$iterm getInst]
    if {$gate eq $macro} continue
    $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    set gate_delay 30
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] "clkbuf_regfile_$regfile_buffers"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_regfile_$regfile_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # Guess 40 ps for the buffer, 30 ps for the gate and 0.1 ps a micron of
  # wire
  set target [expr {$core_mean - 40 - $gate_delay}]
  set candidates {}
  foreach feed $feeds {
    set distance [expr {double(abs([lindex $feed 1] - $pin_x) + abs([lindex $feed 2] - $pin_y)) / [$block getDbUnitsPerMicron]}]
    lappend candidates [list [expr {abs([lindex $feed 3] + 0.1 * $distance - $target)}] $feed]
  }
  set best {}
  set best_miss {}
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
    set feed [lindex $candidate 1]
    hang_on $buffer $feed
    estimate_parasitics -placement
    set miss [expr {abs([mean_latest $clock_pins] - $core_mean)}]
    if {$best_miss eq "" || $miss < $best_miss} {
      set best $feed
      set best_miss $miss
    }
  }
  hang_on $buffer $best
  puts [format "Clock tree: %s on %s, fed from %s, %.1f ps from the core registers' mean" $name \
    [$buffer getName] [[lindex $best 0] getName] $best_miss]
  incr regfile_buffers
}
estimate_parasitics -placement

# Rebuild each RX group's tree flat. The tree builder balanced every
# register against the FIFO rows behind their clock gates, six buffers deep,
# so the group reached its registers in 130 to 203 ps, and the derates alone
# spread the capture flops by more than the 20 ps that they allow. Now the
# capture flops and the clock gates hang on buffers of their own at the
# pin, and the other registers on cluster buffers under a third one there.
proc tree_sinks {net} {
  set sinks {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $sinks
}

proc center_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# The buffers join the group's lane regions, the capture strip or the FIFO
# region above it. Outside them, legalisation would put them above the
# regions, away from every sink.
proc clock_buffer {name input x y loads lane {master BUFx12f_ASAP7_75t_SL}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$lane ne ""} {
    [$block findGroup $lane] addInst $buffer
  }
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $net
}

set dbu [$block getDbUnitsPerMicron]
set core_box [$block getCoreArea]
for {set group 0} {$group < 4} {incr group} {
  set port_net [[$block findBTerm "rx_clk\[$group\]"] getNet]
  set captures {}
  set gates {}
  set others {}
  foreach iterm [tree_sinks $port_net] {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_rx_lane$group.rise_capture*" $name] || [string match "u_rx_lane$group.fall_capture*" $name]} {
      lappend captures $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $captures] == 0} {
    utl::error FLW 941 "rx_clk$group has no capture flops."
  }

  # Capture flops and root at the pin. The clock gates hang on a strong
  # buffer of their own beside them, straight from the port: driven from the
  # pin, their wire put 445 ps of slew on the far gates of group 3 in r16,
  # and under the root the rows were reached in 150 ps at SS in r18, against
  # the 120 ps cap.
  lassign [center_of $captures] x y
  clock_buffer "clkbuf_rx${group}_capture" $port_net $x $y $captures lane_rx$group
  set pin_box [[lindex [[$block findBTerm "rx_clk\[$group\]"] getBPins] 0] getBBox]
  set root_y [expr {[$core_box yMin] + round(1.5 * $dbu)}]
  set root [clock_buffer "clkbuf_rx${group}_root" $port_net [$pin_box xMin] $root_y {} lane_rx$group]

  # Each clock gate drives its row itself, as the kit's strongest SLVT gate,
  # from the middle of its row's flops. The RTL's ICGx1 and a buffer under
  # it took 105 ps at SS. Placed by their enables, the gates stood at the
  # top corner of the FIFO region, up to 35 um from their far flops (r26).
  foreach gate $gates {
    set gate_inst [$gate getInst]
    set gate_net [[$gate_inst findITerm GCLK] getNet]
    set row [tree_sinks $gate_net]
    $gate_inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
    foreach iterm $row {
      $iterm connect $gate_net
    }
    lassign [center_of $row] x y
    $gate_inst setLocation $x $y
  }

  # The gates' buffer stands beside the pin, so that the port net stays
  # short and the long wire to the gates hangs on the buffer. At the gates'
  # centre, 28 um of port net put 87 ps of slew on the pin at SS (r26).
  if {[llength $gates]} {
    clock_buffer "clkbuf_rx${group}_gates" $port_net [expr {[$pin_box xMax] + round(0.5 * $dbu)}] $root_y $gates \
      lane_rx$group BUFx16f_ASAP7_75t_SL
  }

  # The other registers in clusters of at most 24 within 15 um squares
  set bins {}
  foreach iterm $others {
    set box [[$iterm getInst] getBBox]
    dict lappend bins "[expr {[$box xMin] / (15 * $dbu)}] [expr {[$box yMin] / (15 * $dbu)}]" $iterm
  }
  set clusters 0
  dict for {key members} $bins {
    for {set first 0} {$first < [llength $members]} {incr first 24} {
      set cluster [lrange $members $first [expr {$first + 23}]]
      lassign [center_of $cluster] x y
      clock_buffer "clkbuf_rx${group}_cluster_$clusters" $root $x $y $cluster lane_rxfifo$group
      incr clusters
    }
  }
  puts "Clock tree: rx_clk$group rebuilt with [llength $captures] capture flops, [llength $gates] clock gates and $clusters clusters of [llength $others] other sinks"
}

global_connect
detailed_placement
source [file join [file dirname [info script]] tx_clock.tcl]

# Give the other tx_clk registers a tree of their own from the port: a
# root beside the pin, a trunk buffer over each lane's registers and cluster
# buffers of 24 under it. The tree builder took them to 187 to 190 ps at SS,
# against 96 to 123 ps for the launch flops, and the shift mode's port
# budgets count from the mean of all 690: the TX pins then missed hold by up
# to 13.6 ps in shift (r24). A root over 33 clusters spread them over 141 to
# 232 ps. Hung under the launch tree's group buffers, they moved the TX
# window by 10 ps toward a hold miss (r25).
if {[info exists ::tx_launch_pins]} {
  set tx_port_net [[$block findBTerm tx_clk] getNet]
  set lanes {}
  set tx_sinks 0
  foreach iterm [tree_sinks $tx_port_net] {
    set name [string map {\\ {}} [[$iterm getInst] getName]]
    if {[string match tx_launch_* $name]} continue
    set lane 1
    regexp {^u_tx_lane([0-3])\.} $name -> lane
    dict lappend lanes $lane $iterm
    incr tx_sinks
  }
  set pin_box [[lindex [[$block findBTerm tx_clk] getBPins] 0] getBBox]
  set tx_root [clock_buffer clkbuf_tx_root $tx_port_net [$pin_box xMin] [expr {[$core_box yMin] + round(1.5 * $dbu)}] {} \
    lane_tx1 BUFx24_ASAP7_75t_SL]
  set clusters 0
  dict for {lane members} $lanes {
    lassign [center_of $members] x y
    set trunk [clock_buffer "clkbuf_tx_trunk_$lane" $tx_root $x $y {} "" BUFx16f_ASAP7_75t_SL]
    set bins {}
    foreach iterm $members {
      set box [[$iterm getInst] getBBox]
      dict lappend bins "[expr {[$box xMin] / (15 * $dbu)}] [expr {[$box yMin] / (15 * $dbu)}]" $iterm
    }
    dict for {key cluster_members} $bins {
      for {set first 0} {$first < [llength $cluster_members]} {incr first 24} {
        set cluster [lrange $cluster_members $first [expr {$first + 23}]]
        lassign [center_of $cluster] x y
        clock_buffer "clkbuf_tx_cluster_$clusters" $trunk $x $y $cluster ""
        incr clusters
      }
    }
  }
  puts "Clock tree: $tx_sinks other tx_clk registers under a root, [dict size $lanes] trunks and $clusters clusters beside the launch tree"
  global_connect
  detailed_placement
}

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $::env(CIOA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains along the finished trees, ahead of hold repair
source [file join [file dirname [info script]] scan_restitch.tcl]

# Keep a buffer at every signal port. Timing repair removes buffers in its
# way, the ports' own among them (axi_rready and csr_araddr[3] lost theirs in
# r14), and sign-off wants one at each port that switches. A port that has
# lost its buffer gets a new one beside the pin, and every port buffer is then
# kept from later repair.
set port_buffers 0
set port_rebuffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  set buffered 0
  if {[llength $iterms] == 1} {
    set only_master [[[lindex $iterms 0] getInst] getMaster]
    set buffered [string match BUF* [$only_master getName]]
  }
  if {!$buffered && [llength $iterms] > 0} {
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set name "port_buffer_[llength $port_rebuffered]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block "${name}_net"]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner
      }
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    lappend port_rebuffered [$bterm getName]
    set iterms [$net getITerms]
  }
  foreach iterm $iterms {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr port_buffers
    }
  }
}
global_connect
detailed_placement
puts "Ports: $port_buffers port buffers kept, new ones at [llength $port_rebuffered] ports {$port_rebuffered}"

# Repair setup and hold at both corners, the scan inputs' hold apart with
# a margin of their own (Layout, section Clock trees)
set scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"]
# The hold repairs may use the kit's hold cells, which stay barred from every
# other repair (flow/flow.mk).
set_false_path -hold -to $scan_inputs
repair_timing_helper -setup
set hold_cells [get_lib_cells $::env(CIOA_HOLD_CELLS)]
unset_dont_use $hold_cells
repair_timing_helper -hold
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin $::env(CIOA_SCAN_HOLD_MARGIN) -verbose
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
