# Routed clock tree balance of core_clk

# The tree builder balances core_clk on placement estimates, and the routes
# then depart from them net by net: in r59 the trunk above the hazard
# table's owned_q registers came 17 ps later once routed, through longer
# routes than its estimate behind BUFx6f drivers, while the gated rows of
# txn and tx_lane kept their estimate (runs/r59.rst). How far the routes
# depart changes with each placement, so the balance is mended here, on the
# extracted routes, before the routed timing repair.
#
# Each round takes the latest register and walks down its tree from the
# root: the first clock buffer none of whose registers lies within a margin
# of the earliest is made one step faster, where that brings its registers'
# latest arrival down without moving the earliest. Then it takes the
# earliest register: the first clock buffer all of whose registers lie a
# margin before the latest is made one step slower, where that brings its
# registers later and keeps the slew at its loads within CIOA_BALANCE_SLEW.
# A step is a threshold voltage first, which keeps the cell's footprint and
# routes, then a size (balance::step); no cell is added. A clock gate takes
# threshold voltage steps only: in r69 the RVT gate of u_rx_lane2's word
# registers held them 36 ps after the earliest, and LVT brought them 11 ps
# earlier. The steps are
# judged on the extracted wires, whose pins a step keeps. The caller then
# places and routes the cells that changed size again.
#
# The arrivals are the late ones (rise, max), which with both corners loaded
# are the slow corner's: the clock table's skew at SS counts from them and
# from the early ones, which follow the late ones within a few picoseconds
# from the same tree.

namespace eval balance {
  variable up_ladder {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
    BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
  variable parent
  variable below
  variable pins
  variable arrival
}

proc balance::late {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $pin] vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The clock input of a tree cell
proc balance::clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins of core_clk, and for each tree cell the pins below it
proc balance::map_tree {} {
  variable parent
  variable below
  variable pins
  array unset parent
  array unset below
  set pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {"ctrl_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
    lappend pins [get_full_name $pin]
  }
  set block [ord::get_db_block]
  foreach name $pins {
    set slash [string last / $name]
    set iterm [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    while {1} {
      set net [$iterm getNet]
      if {$net eq "NULL"} break
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} break
      set dname [$driver getName]
      lappend below($dname) $name
      if {[info exists parent($dname)]} {
        # The rest of the way up is known: add the pin to each cell above
        set up $parent($dname)
        while {$up ne ""} {
          lappend below($up) $name
          set up [expr {[info exists parent($up)] ? $parent($up) : ""}]
        }
        break
      }
      set iterm [clock_input $driver]
      if {$iterm eq "NULL"} {
        set parent($dname) ""
        break
      }
      set up_net [$iterm getNet]
      set up ""
      if {$up_net ne "NULL"} {
        foreach candidate [$up_net getITerms] {
          if {[$candidate isOutputSignal]} {
            set up [[$candidate getInst] getName]
          }
        }
      }
      set parent($dname) $up
    }
  }
}

proc balance::measure {{subset ""}} {
  variable arrival
  variable pins
  foreach name [expr {$subset eq "" ? $pins : $subset}] {
    set time [late $name]
    if {$time ne ""} {
      set arrival($name) $time
    }
  }
}

proc balance::extremes {} {
  variable arrival
  set low ""
  set high ""
  foreach {name time} [array get arrival] {
    if {$low eq "" || $time < [lindex $low 1]} { set low [list $name $time] }
    if {$high eq "" || $time > [lindex $high 1]} { set high [list $name $time] }
  }
  return [list $low $high]
}

proc balance::ancestors {pin} {
  variable parent
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  set chain {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [[$iterm getInst] getName]
    }
  }
  while {$cell ne ""} {
    lappend chain $cell
    set cell [expr {[info exists parent($cell)] ? $parent($cell) : ""}]
  }
  return $chain
}

proc balance::span {cell} {
  variable arrival
  variable below
  set low ""
  set high ""
  foreach name $below($cell) {
    if {![info exists arrival($name)]} continue
    set time $arrival($name)
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
  }
  return [list $low $high]
}

# The pins whose arrival a resize of cell can move: those below its parent
proc balance::touched_pins {cell} {
  variable parent
  variable below
  set up [expr {[info exists parent($cell)] ? $parent($cell) : ""}]
  return [expr {$up ne "" && [info exists below($up)] ? $below($up) : $below($cell)}]
}

proc balance::worst_slew {cell} {
  set worst 0.0

  # Take the output by direction, since a clock gate's is GCLK
  set output NULL
  foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

proc balance::resize {cell master} {
  set inst [[ord::get_db_block] findInst $cell]
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# One step of cell: faster (direction 1) or slower (-1). A step first goes
# through the threshold voltages (RVT, LVT, SLVT), whose cells share their
# footprint and pins, so that the routes stay; then through the sizes of the
# SLVT buffers up, or of the RVT buffers down. Returns "" at the end.
proc balance::step {cell direction} {
  variable up_ladder
  set master [[[[ord::get_db_block] findInst $cell] getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> base vt]} {
    return ""
  }
  set vts {R L SL}
  set vt_index [expr {[lsearch $vts $vt] + $direction}]
  if {$vt_index >= 0 && $vt_index < [llength $vts]} {
    set next ${base}_ASAP7_75t_[lindex $vts $vt_index]
    return [expr {[[ord::get_db] findMaster $next] eq "NULL" ? "" : $next}]
  }
  set index [lsearch $up_ladder ${base}_ASAP7_75t_SL]
  if {$index < 0} {
    return ""
  }
  incr index $direction
  if {$index < 0 || $index >= [llength $up_ladder]} {
    return ""
  }
  regsub {_SL$} [lindex $up_ladder $index] _$vt next
  return [expr {[[ord::get_db] findMaster $next] eq "NULL" ? "" : $next}]
}

# Whether two masters differ in more than threshold voltage
proc balance::new_footprint {old new} {
  regsub {_(SL|L|R)$} $old {} old_base
  regsub {_(SL|L|R)$} $new {} new_base
  return [expr {$old_base ne $new_base}]
}

# Balance core_clk on the loaded parasitics; returns the resized cells
proc balance::run {goal margin slew_cap rounds} {
  variable arrival
  variable below
  map_tree
  array unset arrival
  measure
  lassign [extremes] low high
  set start [expr {[lindex $high 1] - [lindex $low 1]}]
  puts [format "Clock balance: core_clk registers %.1f to %.1f ps late at the slow corner, %.1f ps apart, goal %.1f ps" \
    [lindex $low 1] [lindex $high 1] $start $goal]
  set changed {}
  set refused {}
  set original {}
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [extremes] low high
    set spread [expr {[lindex $high 1] - [lindex $low 1]}]
    if {$spread <= $goal} break
    set moved 0

    # The latest register: a faster cell above it
    set floor [expr {[lindex $low 1] + $margin}]
    foreach cell [lreverse [ancestors [lindex $high 0]]] {
      if {[dict exists $refused $cell,up]} continue
      lassign [span $cell] cell_low cell_high
      if {$cell_low eq "" || $cell_low < $floor} continue
      set master [step $cell 1]
      if {$master eq ""} continue
      set old [[[[ord::get_db_block] findInst $cell] getMaster] getName]
      if {![dict exists $original $cell]} {
        dict set original $cell $old
      }
      set subset [touched_pins $cell]
      resize $cell $master
      measure $subset
      lassign [extremes] new_low new_high
      lassign [span $cell] new_cell_low new_cell_high
      if {$new_cell_high < $cell_high - 0.2 && [lindex $new_high 1] <= [lindex $high 1] + 0.05 &&
          [lindex $new_low 1] >= [lindex $low 1] - 0.2} {
        puts [format "Clock balance: %s %s to %s, its registers' latest %.1f to %.1f ps, all %.1f to %.1f ps" \
          $cell $old $master $cell_high $new_cell_high [lindex $new_low 1] [lindex $new_high 1]]
        dict set changed $cell 1
        set moved 1
        break
      }
      if {[info exists ::env(CIOA_BALANCE_VERBOSE)]} {
        puts [format "Clock balance: not %s %s to %s: its registers' latest %.1f to %.1f, all %.1f to %.1f" \
          $cell $old $master $cell_high $new_cell_high [lindex $new_low 1] [lindex $new_high 1]]
      }
      resize $cell $old
      measure $subset
      dict set refused $cell,up 1
    }

    # The earliest register: a slower cell above it
    lassign [extremes] low high
    set ceiling [expr {[lindex $high 1] - $margin}]
    foreach cell [lreverse [ancestors [lindex $low 0]]] {
      if {[dict exists $refused $cell,down]} continue
      lassign [span $cell] cell_low cell_high
      if {$cell_high eq "" || $cell_high > $ceiling} continue
      set master [step $cell -1]
      if {$master eq ""} continue
      set old [[[[ord::get_db_block] findInst $cell] getMaster] getName]
      if {![dict exists $original $cell]} {
        dict set original $cell $old
      }
      set subset [touched_pins $cell]
      resize $cell $master
      measure $subset
      lassign [extremes] new_low new_high
      lassign [span $cell] new_cell_low new_cell_high
      if {$new_cell_low > $cell_low + 0.2 && [lindex $new_high 1] <= [lindex $high 1] + 0.2 &&
          [lindex $new_low 1] >= [lindex $low 1] - 0.05 && [worst_slew $cell] <= $slew_cap} {
        puts [format "Clock balance: %s %s to %s, its registers' earliest %.1f to %.1f ps, all %.1f to %.1f ps" \
          $cell $old $master $cell_low $new_cell_low [lindex $new_low 1] [lindex $new_high 1]]
        dict set changed $cell 1
        set moved 1
        break
      }
      if {[info exists ::env(CIOA_BALANCE_VERBOSE)]} {
        puts [format "Clock balance: not %s %s to %s: its registers' earliest %.1f to %.1f, all %.1f to %.1f, slew %.1f" \
          $cell $old $master $cell_low $new_cell_low [lindex $new_low 1] [lindex $new_high 1] [worst_slew $cell]]
      }
      resize $cell $old
      measure $subset
      dict set refused $cell,down 1
    }
    if {!$moved} break
  }
  lassign [extremes] low high
  puts [format "Clock balance: %d cells resized in %d rounds, core_clk registers %.1f to %.1f ps, %.1f ps apart (%.1f before)" \
    [dict size $changed] $round [lindex $low 1] [lindex $high 1] [expr {[lindex $high 1] - [lindex $low 1]}] $start]
  set moved {}
  set swapped 0
  foreach cell [dict keys $changed] {
    set now [[[[ord::get_db_block] findInst $cell] getMaster] getName]
    if {[new_footprint [dict get $original $cell] $now]} {
      lappend moved $cell
    } elseif {[dict get $original $cell] ne $now} {
      incr swapped
    }
  }
  puts "Clock balance: $swapped cells changed threshold voltage only, [llength $moved] changed size"
  return $moved
}

# The spread on the parasitics loaded now
proc balance::report {} {
  variable arrival
  map_tree
  array unset arrival
  measure
  lassign [extremes] low high
  puts [format "Clock balance: routed core_clk registers %.1f to %.1f ps late at the slow corner, %.1f ps apart" \
    [lindex $low 1] [lindex $high 1] [expr {[lindex $high 1] - [lindex $low 1]}]]
}

# A buffer on the latest register's way down that drives one cell alone
# adds its delay and no branch: the tree builder's delay for a branch that
# the placement estimates put early. Where the routes have made that branch
# the latest, and no threshold voltage or size above it helps (a larger
# buffer on such a load only loads its driver more: in r92's first layout
# the hazard table's owned_q branch, behind two such buffers of 24.4 and
# 12.6 ps, stayed 35 ps after the earliest register), the buffer is taken
# out and its driver drives its load. One buffer a call: the first from the
# root whose registers all lie a margin after the earliest and whose own
# delay leaves them no earlier than the earliest. Returns the joined net for
# the caller to route again, or "".
proc balance::bypass {goal margin} {
  variable arrival
  map_tree
  array unset arrival
  measure
  lassign [extremes] low high
  set spread [expr {[lindex $high 1] - [lindex $low 1]}]
  if {$spread <= $goal} {
    return ""
  }
  set floor [expr {[lindex $low 1] + $margin}]
  set block [ord::get_db_block]
  foreach cell [lreverse [ancestors [lindex $high 0]]] {
    lassign [span $cell] cell_low cell_high
    if {$cell_low eq "" || $cell_low < $floor} continue
    set inst [$block findInst $cell]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set in_net [$input getNet]
    set out_net [$output getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} continue
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} continue
    set delay [expr {[late $cell/Y] - [late $cell/A]}]
    if {$cell_low - $delay < [lindex $low 1]} {
      if {[info exists ::env(CIOA_BALANCE_VERBOSE)]} {
        puts [format "Clock balance: not taking out %s: %.1f ps would bring its registers from %.1f to before %.1f ps" \
          $cell $delay $cell_low [lindex $low 1]]
      }
      continue
    }
    set load [lindex $loads 0]
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    $load disconnect
    $input disconnect
    $output disconnect
    set wire [$out_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $out_net
    odb::dbInst_destroy $inst
    $load connect $in_net
    puts [format "Clock balance: took out %s (%.1f ps), %s now on %s; its registers %.1f to %.1f ps, all %.1f to %.1f ps" \
      $cell $delay $load_name [$in_net getName] $cell_low $cell_high [lindex $low 1] [lindex $high 1]]
    return [$in_net getName]
  }
  return ""
}
