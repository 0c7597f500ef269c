# Scan chain stitching by location

set block [ord::get_db_block]

# Chain n runs from scan_in[n] to scan_out[n]: chains 0 to 14 on core_clk
# and ctrl_clk, 15 to 18 on rx_clk0 to rx_clk3, 19 on tx_clk. The kit's scan
# flops have QN only, so every stage inverts the shifted data.
set core_chains 15
set lane_chains {rx_clk0 15 rx_clk1 16 rx_clk2 17 rx_clk3 18 tx_clk 19}

# Gather the scan flops with their clock, edge and place
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x[0-9]+_ASAP7_75t_(.+)$} $master -> edge flavor]} continue
  set clocks [lmap clock [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    utl::error FLW 920 "Scan flop [$inst getName] has clocks {$clocks}, not one."
  }
  set box [$inst getBBox]
  dict set flops [$inst getName] [dict create inst $inst clock [lindex $clocks 0] \
    falling [expr {$edge eq "L"}] flavor $flavor \
    x [expr {([$box xMin] + [$box xMax]) / 2}] y [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop {name key} {
  upvar 1 flops flops
  return [dict get $flops $name $key]
}

# Order a list of flops west to east, or east to west
proc by_x {names flops {order -increasing}} {
  return [lsort $order -command [list apply {{flops a b} {
    expr {[dict get $flops $a x] - [dict get $flops $b x]}
  }} $flops] $names]
}

# Order a list of flops south to north, or north to south
proc by_y {names flops {order -increasing}} {
  return [lsort $order -command [list apply {{flops a b} {
    expr {[dict get $flops $a y] - [dict get $flops $b y]}
  }} $flops] $names]
}

# Falling-edge flops go first in a chain, so that no rising flop ahead of
# them hands its new value on in the same cycle
proc falling_first {names flops} {
  set falling {}
  set rising {}
  foreach name $names {
    if {[dict get $flops $name falling]} {
      lappend falling $name
    } else {
      lappend rising $name
    }
  }
  return [concat $falling $rising]
}

# Sort the flops into their chains
set core {}
set control {}
set lanes {}
dict for {name info} $flops {
  set clock [dict get $info clock]
  if {$clock eq "core_clk"} {
    lappend core $name
  } elseif {$clock eq "ctrl_clk"} {
    lappend control $name
  } elseif {[dict exists $lane_chains $clock]} {
    dict lappend lanes [dict get $lane_chains $clock] $name
  } else {
    utl::error FLW 921 "Scan flop $name is on clock $clock, which no chain takes."
  }
}

# Core chains: bands of equal count from north to south, as their ports
# stand on the east edge. Each band runs west along its upper half and back
# east along its lower half, so that both ends lie near the ports.
set chains {}
set core [by_y $core $flops -decreasing]
set band_size [expr {double([llength $core]) / $core_chains}]
set control_y [expr {[llength $control] ? [tcl::mathop::+ {*}[lmap name $control {flop $name y}]] / [llength $control] : 0}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set band [lrange $core [expr {round($chain * $band_size)}] [expr {round(($chain + 1) * $band_size) - 1}]]
  set half [expr {[llength $band] / 2}]
  set upper [by_x [lrange $band 0 [expr {$half - 1}]] $flops -decreasing]
  set lower [by_x [lrange $band $half end] $flops]
  set order [falling_first [concat $upper $lower] $flops]

  # The ctrl_clk registers sit in the west strip. They join the band that
  # holds their mean height, at its west end.
  set top [flop [lindex $band 0] y]
  set bottom [flop [lindex $band end] y]
  if {[llength $control] && ($control_y <= $top || $chain == 0) && ($control_y > $bottom || $chain == $core_chains - 1)} {
    set turn [lsearch -exact $order [lindex $upper end]]
    set order [concat [lrange $order 0 $turn] [by_y $control $flops -decreasing] [lrange $order [expr {$turn + 1}] end]]
    set control {}
  }
  dict set chains $chain $order
}

# Lane chains run west along their falling-edge flops and back east along
# their rising-edge flops, so that both ends lie near the ports again
dict for {chain names} $lanes {
  set falling [lmap name $names {expr {[flop $name falling] ? $name : [continue]}}]
  set rising [lmap name $names {expr {[flop $name falling] ? [continue] : $name}}]
  dict set chains $chain [concat [by_x $falling $flops -decreasing] [by_x $rising $flops]]
}

# No chain may end on a synchronizer's first stage, which must feed its
# second stage and nothing else
dict for {chain names} $chains {
  for {set index [expr {[llength $names] - 1}]} {$index > 0} {incr index -1} {
    if {![regexp {\.stage1(\\|\[|\$|$)} [lindex $names $index]]} break
  }
  set names [concat [lreplace $names $index $index] [list [lindex $names $index]]]
  dict set chains $chain $names
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    [$inst findITerm $pin] connect $net
  }
  return $net
}

proc new_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set box [$near getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Follow the input port through any buffer that the flow put behind it
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getIoType] ne "INPUT"} break
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return $net
}

# Buffer each scan input at its port, as sign-off wants a buffer at every
# port that switches. The buffer is kept from the repairs, which took the
# port buffers off 17 inputs.
proc scan_input {chain} {
  set block [ord::get_db_block]
  set net [port_net "scan_in\[$chain\]"]
  if {[llength [$net getBTerms]] == 0} {
    return $net
  }
  set port [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  set core [$block getCoreArea]
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 1000)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setDoNotTouch 1
  return $output
}

# Wire each chain
set lockups 0
set report {}
dict for {chain names} [lsort -stride 2 -integer -index 0 $chains] {
  set first [flop [lindex $names 0] inst]
  [$first findITerm SI] connect [scan_input $chain]
  for {set index 1} {$index < [llength $names]} {incr index} {
    set from [lindex $names [expr {$index - 1}]]
    set to [lindex $names $index]
    set source [net_of [flop $from inst] QN]

    # A lockup latch, open while the launching clock is low, holds the bit
    # where the chain passes to another clock
    if {[flop $from clock] ne [flop $to clock]} {
      set latch [new_cell DLLx1_ASAP7_75t_[flop $from flavor] "scan_lockup_${chain}_$lockups" [flop $from inst]]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [[[flop $from inst] findITerm CLK] getNet]
      set source [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $source
      incr lockups
    }
    [[flop $to inst] findITerm SI] connect $source
  }

  # Replace the RTL's tie on the scan output by a buffer from the last flop
  set last [flop [lindex $names end] inst]
  set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      $iterm disconnect
    }
  }
  set buffer [new_cell BUFx2_ASAP7_75t_[flop [lindex $names end] flavor] "scan_out_buffer_$chain" $last]
  [$buffer findITerm A] connect [net_of $last QN]
  [$buffer findITerm Y] connect $output

  lappend report [format "chain %2d  %5d flops  %-20s %s to %s" $chain [llength $names] \
    [lsort -unique [lmap name $names {flop $name clock}]] [lindex $names 0] [lindex $names end]]
}

# Remove the ties and port buffers that now drive nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match {TIE*} [$master getName]] && ![string match {BUF*} [$master getName]]} continue
    set output [[$inst findITerm [expr {[string match TIE* [$master getName]] ? [string range [$master getName] 3 3] : "Y"}]] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    set removed 1
  }
}

# Put the new cells on the supplies
global_connect

puts "Scan chains: [dict size $chains] chains, $lockups lockup latches"
foreach line $report {
  puts $line
}
