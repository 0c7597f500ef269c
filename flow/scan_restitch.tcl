# Scan chain order along the clock trees

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Pessimism of the timer's derates on the clock paths below the common
# point, and the hold uncertainty. A step between two leaves must fall in
# arrival by more than their sum.
set derate 0.05
set uncertainty 10.0

# Each leaf is cut into bands of arrival. A clock gate that drives its row
# itself spreads the row by up to 100 ps along its wire, so the chain must
# pass from row to row at each band. The bands within the window of the
# latest one left may come next, each micron of a step counts as so much of
# its hold need, and inside a band the flops within the last window of the
# latest one left may come next.
set band_width 5.0
set arrival_window 10.0
set ps_per_um 0.3
set leaf_window 2.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The input that a buffer, an inverter or a clock gate passes on
proc through_pin {master} {
  foreach {pattern pin} {BUF* A HB* A INV* A CKINV* A ICG* CLK} {
    if {[string match $pattern $master]} {
      return $pin
    }
  }
  return ""
}

# Earliest arrival at a pin over both corners, which is the fast corner's
proc early_arrival {iterm edge} {
  set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge min]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Gather the scan flops with clock, edge, leaf net, arrival and place
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x[0-9]+_ASAP7_75t_(.+)$} $master -> edge flavor]} continue
  set name [$inst getName]
  set clocks [lmap clock [get_property [get_pins -of_objects [get_cells $name] -filter "name == CLK"] clocks] {get_name $clock}]
  if {[llength $clocks] != 1} {
    utl::error FLW 950 "Scan flop $name has clocks {$clocks}, not one."
  }
  set falling [expr {$edge eq "L"}]
  set arrival [early_arrival [$inst findITerm CLK] [expr {$falling ? "fall" : "rise"}]]
  if {$arrival eq ""} {
    utl::error FLW 951 "Scan flop $name has no clock arrival."
  }
  set box [$inst getBBox]
  dict set flops $name [dict create inst $inst clock [lindex $clocks 0] falling $falling flavor $flavor \
    leaf [[[$inst findITerm CLK] getNet] getName] nominal [expr {$arrival / (1.0 - $derate)}] \
    place [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]]
}

# Trace each leaf up its tree, with the nominal arrival at each net's driver
set parent {}
set node_arrival {}
set pending [lsort -unique [lmap {name info} $flops {dict get $info leaf}]]
while {[llength $pending]} {
  set net_name [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[dict exists $parent $net_name]} continue
  set driver [driver_of [$block findNet $net_name]]
  dict set parent $net_name ""
  dict set node_arrival $net_name 0.0
  if {$driver eq "NULL"} continue
  set arrival [early_arrival $driver rise]
  if {$arrival ne ""} {
    dict set node_arrival $net_name [expr {$arrival / (1.0 - $derate)}]
  }
  set pin [through_pin [[[$driver getInst] getMaster] getName]]
  if {$pin eq ""} continue
  set input [[[$driver getInst] findITerm $pin] getNet]
  if {$input eq "NULL"} continue
  dict set parent $net_name [$input getName]
  lappend pending [$input getName]
}
set lineage {}
dict for {net_name up} $parent {
  set line [list $net_name]
  while {$up ne ""} {
    set line [linsert $line 0 $up]
    set up [dict get $parent $up]
  }
  dict set lineage $net_name $line
}

# Hold need of a step from its clock pins alone: the capture pin's late
# arrival less the launch pin's early one, with the derates counted below
# their common point only, and the uncertainty
proc clock_need {from to flops lineage node_arrival derate uncertainty} {
  set launch [dict get $flops $from nominal]
  set capture [dict get $flops $to nominal]
  set common 0.0
  set from_line [dict get $lineage [dict get $flops $from leaf]]
  set to_line [dict get $lineage [dict get $flops $to leaf]]
  foreach a $from_line b $to_line {
    if {$a ne $b} break
    set common [dict get $node_arrival $a]
  }
  return [expr {$capture - $launch + $derate * ($launch - $common) + $derate * ($capture - $common) + $uncertainty}]
}

# Trace the chains from the ports: the flops in order, the old lockups, and
# the net that feeds each element's successor
set chains {}
set lockups_old {}
set tap {}
set seen {}
for {set chain 0} {$chain < 20} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set from "scan_in\[$chain\]"
  set members {}
  while {1} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
      set current [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          lappend found [list port $current $bterm]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop $current $inst]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
          lappend found [list lockup $current $inst]
        } elseif {$pin eq "A" && [through_pin $master] eq "A"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 952 "Chain $chain splits or stops after $from: [llength $found] successors."
    }
    lassign [lindex $found 0] kind input object
    if {![dict exists $tap $from]} {
      dict set tap $from $input
    }
    if {$kind eq "port"} break
    if {$kind eq "lockup"} {
      lappend lockups_old $object
      set net [[$object findITerm Q] getNet]
      continue
    }
    set from [$object getName]
    if {[dict exists $seen $from]} {
      utl::error FLW 953 "Chain $chain runs into $from twice."
    }
    dict set seen $from $chain
    lappend members $from
    set net [[$object findITerm QN] getNet]
  }
  dict set chains $chain $members
}

# A flop whose old successor hung behind a buffer of its own, which drives
# scan inputs alone, keeps that buffer for its new successor. The TX launch
# flops have one, which keeps the scan load off their outputs.
set scan_taps {}
dict for {name info} $flops {
  if {![dict exists $tap $name]} continue
  set net [dict get $tap $name]
  if {[llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[[[$driver getInst] findITerm A] getNet] ne [[[dict get $info inst] findITerm QN] getNet]} continue
  set others [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI D} ? $iterm : [continue]}
  }]
  if {![llength $others]} {
    dict set scan_taps $name [$net getName]
  }
}

set stitched [tcl::mathop::+ {*}[lmap {chain members} $chains {llength $members}]]
if {$stitched != [dict size $flops]} {
  utl::error FLW 954 "The chains hold $stitched of [dict size $flops] scan flops."
}

# Order one group of a chain's flops, all of one clock and edge, band by
# band of each leaf's arrivals. The next band is picked among those near the
# latest arrival left, by the hold need of the step into it and its
# distance, and each band's flops follow by nearest neighbour.
proc order_group {names start flops lineage node_arrival settings} {
  dict with settings {}
  set bands {}
  foreach name $names {
    set band [expr {int(floor([dict get $flops $name nominal] / $band_width))}]
    dict lappend bands [list [dict get $flops $name leaf] $band] $name
  }
  set arrival {}
  dict for {band members} $bands {
    dict set arrival $band [tcl::mathfunc::max {*}[lmap name $members {dict get $flops $name nominal}]]
  }
  set order {}
  set point $start
  set last ""
  while {[dict size $bands]} {
    set latest [tcl::mathfunc::max {*}[dict values $arrival]]
    set best ""
    set best_score ""
    dict for {band members} $bands {
      if {[dict get $arrival $band] < $latest - $arrival_window} continue
      set entry [nearest_late $members $point $flops $leaf_window]
      set need 0.0
      if {$last ne ""} {
        set need [expr {max(0.0, [clock_need $last $entry $flops $lineage $node_arrival $derate $uncertainty])}]
      }
      set score [expr {$need + $ps_per_um * [distance $point [dict get $flops $entry place]]}]
      if {$best_score eq "" || $score < $best_score} {
        set best $band
        set best_entry $entry
        set best_score $score
      }
    }
    set members [lsearch -all -inline -exact -not [dict get $bands $best] $best_entry]
    dict unset bands $best
    dict unset arrival $best
    set current $best_entry
    lappend order $current
    while {[llength $members]} {
      set current [nearest_late $members [dict get $flops $current place] $flops $leaf_window]
      set members [lsearch -all -inline -exact -not $members $current]
      lappend order $current
    }
    set last $current
    set point [dict get $flops $last place]
  }
  return $order
}

# The flop nearest a point among those within a window of the latest
proc nearest_late {names point flops window} {
  set latest [tcl::mathfunc::max {*}[lmap name $names {dict get $flops $name nominal}]]
  set best ""
  foreach name $names {
    if {[dict get $flops $name nominal] < $latest - $window} continue
    set gap [distance $point [dict get $flops $name place]]
    if {$best eq "" || $gap < $best_gap} {
      set best $name
      set best_gap $gap
    }
  }
  return $best
}

# Steps that break the order, and the wire of a chain
proc chain_figures {order flops lineage node_arrival derate uncertainty} {
  set wire 0.0
  set across 0
  set against 0
  set need 0.0
  set backward 0
  set long 0
  foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
    set step [distance [dict get $flops $from place] [dict get $flops $to place]]
    set wire [expr {$wire + $step}]
    if {$step > 20.0} {
      incr long
    }
    if {![dict get $flops $from falling] && [dict get $flops $to falling]} {
      incr backward
    }
    if {[dict get $flops $from clock] ne [dict get $flops $to clock] || [dict get $flops $from falling] != [dict get $flops $to falling]} continue
    if {[dict get $flops $from leaf] eq [dict get $flops $to leaf]} continue
    incr across
    set excess [clock_need $from $to $flops $lineage $node_arrival $derate $uncertainty]
    if {$excess > 0} {
      incr against
      set need [expr {$need + $excess}]
    }
  }
  return [list $wire $across $against $need $backward $long]
}

set settings [dict create arrival_window $arrival_window band_width $band_width leaf_window $leaf_window ps_per_um $ps_per_um derate $derate uncertainty $uncertainty]
set first_stage {\.stage1(\\|\[|\$|$)}
set orders {}
dict for {chain members} $chains {
  set port [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  set box [$port getBBox]
  set point [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]

  # Falling-edge flops first, then rising ones. In each, the clock with the
  # most flops sets the order, and the flops of another clock go in as one
  # block where they add the least wire, between lockup latches.
  set order {}
  foreach falling {1 0} {
    set groups {}
    foreach name $members {
      if {[dict get $flops $name falling] == $falling} {
        dict lappend groups [dict get $flops $name clock] $name
      }
    }
    if {![dict size $groups]} continue
    set clocks [lsort -command [list apply {{groups a b} {
      expr {[llength [dict get $groups $b]] - [llength [dict get $groups $a]]}
    }} $groups] [dict keys $groups]]
    set sequence [order_group [dict get $groups [lindex $clocks 0]] $point $flops $lineage $node_arrival $settings]
    foreach clock [lrange $clocks 1 end] {
      set names [dict get $groups $clock]
      set x 0.0
      set y 0.0
      foreach name $names {
        lassign [dict get $flops $name place] px py
        set x [expr {$x + $px / [llength $names]}]
        set y [expr {$y + $py / [llength $names]}]
      }
      set block_order [order_group $names [list $x $y] $flops $lineage $node_arrival $settings]
      set head [dict get $flops [lindex $block_order 0] place]
      set tail [dict get $flops [lindex $block_order end] place]
      set best 0
      set best_cost ""
      for {set index 0} {$index <= [llength $sequence]} {incr index} {
        set before [expr {$index == 0 ? $point : [dict get $flops [lindex $sequence [expr {$index - 1}]] place]}]
        set cost [distance $before $head]
        if {$index < [llength $sequence]} {
          set after [dict get $flops [lindex $sequence $index] place]
          set cost [expr {$cost + [distance $tail $after] - [distance $before $after]}]
        }
        if {$best_cost eq "" || $cost < $best_cost} {
          set best $index
          set best_cost $cost
        }
      }
      set sequence [linsert $sequence $best {*}$block_order]
    }
    lappend order {*}$sequence
    set point [dict get $flops [lindex $order end] place]
  }

  # No chain may end on a synchronizer's first stage, which must feed its
  # second stage and nothing else
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {![regexp $first_stage [lindex $order $index]]} break
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  dict set orders $chain $order
}

# The net that a flop hands its bit on to a flop at a place. Where the
# repairs buffered the flop's output for its functional loads, the scan
# input takes the net of the buffer nearest to it, so that a far successor
# does not load the flop itself.
proc scan_source {name flops scan_taps place} {
  set block [ord::get_db_block]
  if {[dict exists $scan_taps $name]} {
    return [$block findNet [dict get $scan_taps $name]]
  }
  set inst [dict get $flops $name inst]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_QN"]
    [$inst findITerm QN] connect $net
    return $net
  }
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set best $net
  set best_gap [distance [dict get $flops $name place] $place]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} continue
      set output [[$buffer findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]] || [$output isDoNotTouch]} continue
      set box [$buffer getBBox]
      set gap [distance [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] $place]
      if {$gap < $best_gap} {
        set best $output
        set best_gap $gap
      }
      lappend queue $output
    }
  }
  return $best
}

# Connect a pin to a net that may be kept from the repairs, as the TX launch
# flops' outputs are
proc attach {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc detach {iterm} {
  set net [$iterm getNet]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $kept
}

# Take every SI pin, the old lockups and the scan outputs off the chains.
# The TX launch flops are kept from the repairs, so they are freed while
# their SI pins move.
set loose {}
set kept_flops {}
dict for {name info} $flops {
  if {[[dict get $info inst] isDoNotTouch]} {
    lappend kept_flops [dict get $info inst]
    [dict get $info inst] setDoNotTouch 0
  }
  set iterm [[dict get $info inst] findITerm SI]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend loose [$net getName]
    detach $iterm
  }
}
foreach latch $lockups_old {
  lappend loose [[[$latch findITerm D] getNet] getName]
  set output [[$latch findITerm Q] getNet]
  odb::dbInst_destroy $latch
  odb::dbNet_destroy $output
}
set scan_out_buffers {}
for {set chain 0} {$chain < 20} {incr chain} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver eq "NULL"} {
    utl::error FLW 955 "scan_out\[$chain\] has no driver."
  }

  # The placement's repair can drive the port through a pair of inverters
  # (scan_out[14] in r23). The port then gets a buffer of its own, and the
  # inverters, left driving nothing, are removed below.
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set old_inst [$driver getInst]
    $old_inst setDoNotTouch 0
    set old_net [odb::dbNet_create $block "scan_out_old_$chain"]
    $driver disconnect
    $driver connect $old_net
    lappend loose [$old_net getName]
    set fresh [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_rebuffer_$chain"]
    [$fresh findITerm Y] connect $port_net
    dict set scan_out_buffers $chain [list $fresh 1]
    continue
  }
  set buffer [$driver getInst]
  set kept [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  set input [$buffer findITerm A]
  lappend loose [[$input getNet] getName]
  detach $input
  dict set scan_out_buffers $chain [list $buffer $kept]
}

# Wire each chain in its new order
set lockups 0
set falling_lockups 0
dict for {chain order} $orders {
  set source [dict get $tap "scan_in\[$chain\]"]
  set previous ""
  foreach name $order {
    set inst [dict get $flops $name inst]
    if {$previous ne ""} {
      set source [scan_source $previous $flops $scan_taps [dict get $flops $name place]]

      # A lockup latch, open while the launching clock is low, holds the bit
      # where the chain passes to another clock
      if {[dict get $flops $previous clock] ne [dict get $flops $name clock]} {
        set launch [dict get $flops $previous inst]
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_[dict get $flops $previous flavor]] \
          "scan_lockup_${chain}_$lockups"]
        set box [$launch getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        attach [$latch findITerm D] $source
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        set source [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $source
        incr lockups
        if {[dict get $flops $previous falling]} {
          incr falling_lockups
        }
      }
    }
    attach [$inst findITerm SI] $source
    set previous $name
  }

  # The scan output's buffer stands at its pin. The last flop can lie far
  # from it, and the repairs then buffer that wire, which they cannot do
  # behind the kept port buffer.
  lassign [dict get $scan_out_buffers $chain] buffer kept
  set pin_box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - 1000)}]
  attach [$buffer findITerm A] [scan_source $previous $flops $scan_taps [list [expr {$x / $dbu}] [expr {$y / $dbu}]]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch $kept
}
foreach inst $kept_flops {
  $inst setDoNotTouch 1
}
if {$falling_lockups} {
  utl::warn FLW 956 "$falling_lockups lockup latches follow a falling-edge flop and hold nothing back."
}

# Remove the buffers, and the nets, that now drive nothing
set removed 0
while {[llength $loose]} {
  set net [$block findNet [lindex $loose end]]
  set loose [lrange $loose 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend loose [$input getName]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Report each chain before and after
set totals {0.0 0 0 0.0 0 0 0.0 0 0 0.0 0 0}
puts "Scan chains: [dict size $orders] chains re-stitched along the clock trees, $lockups lockup latches, [dict size $scan_taps] scan buffers kept, $removed removed"
puts "chain  flops  leaves  wire before/after (um)  steps across leaves  against the order before/after  clock need before/after (ps)"
dict for {chain order} $orders {
  set before [chain_figures [dict get $chains $chain] $flops $lineage $node_arrival $derate $uncertainty]
  set after [chain_figures $order $flops $lineage $node_arrival $derate $uncertainty]
  set leaves [llength [lsort -unique [lmap name $order {dict get $flops $name leaf}]]]
  puts [format "%5d  %5d  %6d  %9.0f / %-9.0f  %19d  %14d / %-14d  %10.0f / %-10.0f" $chain [llength $order] $leaves \
    [lindex $before 0] [lindex $after 0] [lindex $after 1] [lindex $before 2] [lindex $after 2] [lindex $before 3] [lindex $after 3]]
  set totals [lmap total $totals value [concat $before $after] {expr {$total + $value}}]
}
puts [format "total  wire %.0f / %.0f um, steps over 20 um %d / %d, steps against the order %d / %d, clock need %.0f / %.0f ps, rising before falling %d / %d" \
  [lindex $totals 0] [lindex $totals 6] [lindex $totals 5] [lindex $totals 11] [lindex $totals 2] [lindex $totals 8] \
  [lindex $totals 3] [lindex $totals 9] [lindex $totals 4] [lindex $totals 10]]
