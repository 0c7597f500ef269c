# Register files on the register tree, then timing repair

set block [ord::get_db_block]
set core_clock_net [[$block findBTerm core_clk] getNet]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Collect the leaf nets of the core_clk tree: nets at register clock pins
# that reach the port through tree buffers alone, so never behind a gate
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {!$drives_register} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} continue
  set trace $net
  while {$trace ne $core_clock_net} {
    set source [driver_of $trace]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} break
    set trace [[[$source getInst] findITerm A] getNet]
  }
  if {$trace eq $core_clock_net} {
    lappend leaves [list $net [[$driver getInst] getBBox]]
  }
}
puts "Clock tree: [llength $leaves] core_clk leaf nets"

# Clock the ctrl_clk divider from the core_clk tree net whose arrival lets
# the divided edge reach the mux with the test path's edge, which the tree
# builder balanced against the core registers. On a leaf, the divider put a
# whole core tree ahead of the ctrl tree (634 to 747 ps).
estimate_parasitics -placement
proc latest {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}
set divider_clock [[$block findInst $::ctrl_divider] findITerm CLK]
set target [expr {[latest $::ctrl_test_pin] - ([latest $::ctrl_select_pin] - [latest $::ctrl_divider/CLK])}]
set divider_box [[$block findInst $::ctrl_divider] getBBox]
set best {}
set best_cost {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_*core_clk [$inst getName]]} continue
  set box [$inst getBBox]
  set distance [expr {double(abs([$box xMin] - [$divider_box xMin]) + abs([$box yMin] - [$divider_box yMin])) / [$block getDbUnitsPerMicron]}]
  set cost [expr {abs([latest [$inst getName]/Y] + 25 - $target) + 0.1 * $distance}]
  if {$best_cost eq "" || $cost < $best_cost} {
    set best $inst
    set best_cost $cost
  }
}

# Tap the net with a buffer of its own beside its driver, which then drives
# the wire to the divider, so that the tree itself takes no load
set best_box [$best getBBox]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] ctrl_divider_clock]
$tap setLocation [$best_box xMin] [$best_box yMin]
$tap setPlacementStatus PLACED
set tap_net [odb::dbNet_create $block ctrl_divider_clock]
$tap_net setSigType CLOCK
[$tap findITerm A] connect [[$best findITerm Y] getNet]
[$tap findITerm Y] connect $tap_net
$divider_clock connect $tap_net
estimate_parasitics -placement
puts [format "Clock tree: %s behind %s, at %.1f ps against a target of %.1f ps" $::ctrl_divider [$best getName] \
  [latest $::ctrl_divider/CLK] $target]

# Give each register file a buffer of its own beside its clock pins, fed
# from the net above the nearest leaf buffer, so that it stands at the
# leaves' level. Hung on a leaf net itself, the hazard ways loaded one leaf
# with six pins and 48 um of wire, and reached 424 ps.
set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm old_name
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set regfile_buffers 0
dict for {name iterms} $macro_pins {
  set pin_x 0
  set pin_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $iterms]}]
  set pin_y [expr {$pin_y / [llength $iterms]}]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf net box
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_of $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] "clkbuf_regfile_$regfile_buffers"]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_regfile_$regfile_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts [format "Clock tree: %s on %s, fed from %s beside %s, %.1f um away" $name [$buffer getName] \
    [$feed getName] [$leaf_buffer getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr regfile_buffers
}
# Put each group's RX capture flops on a buffer of their own, fed straight
# from the rx_clk pin. The tree builder balanced them against the FIFO rows
# behind their clock gates, six buffers deep, and the derates alone then
# spread them by more than the 20 ps that they allow.
for {set group 0} {$group < 4} {incr group} {
  set port_net [[$block findBTerm "rx_clk\[$group\]"] getNet]
  set captures {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "u_rx_lane$group.rise_capture*" $name] || [string match "u_rx_lane$group.fall_capture*" $name]} {
      lappend captures $inst
    }
  }
  if {[llength $captures] == 0} {
    utl::error FLW 941 "rx_clk$group has no capture flops."
  }
  set center_x 0
  set center_y 0
  foreach inst $captures {
    set box [$inst getBBox]
    incr center_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] "clkbuf_capture_$group"]
  $buffer setLocation [expr {$center_x / [llength $captures]}] [expr {$center_y / [llength $captures]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "clknet_capture_$group"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach inst $captures {
    [$inst findITerm CLK] connect $net
  }
  puts "Clock tree: [llength $captures] capture flops of rx_clk$group on [$buffer getName]"
}

# Remove the tree buffers that now drive nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set removed 1
  }
}

global_connect
detailed_placement

# Read the constraints again, so that the port budgets follow the tree
set ::clock_tree_built 1
source $::env(CIOA_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
