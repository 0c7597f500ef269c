# Routed-database ECO

# Time the routed layout on extracted wires at both corners, and mend what
# routing left: slew and capacitance first, then hold and setup. The placed
# cells are locked, so that only new and resized cells move, and only the
# nets whose pins changed are routed again. A clean layout passes through
# unchanged.
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]

proc eco_state {label} {
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set slacks {}
  foreach corner [sta::corners] {
    foreach min_max {-max -min} {
      lappend slacks [worst_slack $min_max -corner [$corner name]]
    }
  }
  puts [format "ECO %s: setup %s ps and hold %s ps at %s, %d slew and %d capacitance misses" $label \
    [join [lmap {setup hold} $slacks {format %.1f $setup}] /] [join [lmap {setup hold} $slacks {format %.1f $hold}] /] \
    [join [lmap corner [sta::corners] {$corner name}] /] {*}$counts]
  return [list $slacks $counts]
}

proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
  write_spef $spef
  read_spef $spef
}

# Place the resized cells again, with every other cell locked, and route
# the nets on them again, and the net that a buffer taken out joined.
# Incremental global routing is started by the caller.
proc eco_replace {cells {joined ""}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $cells {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set nets {}
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {$joined ne ""} {
    dict set nets $joined [$block findNet $joined]
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "ECO: [llength $cells] resized clock cells, [expr {$joined eq "" ? 0 : 1}] buffer taken out, [dict size $nets] nets routed again"
  detailed_route {*}$::all_args
}

# Keep the routed database from before the ECO, to start it again from
write_db [file join $::env(RESULTS_DIR) 5_2_route_pre_eco.odb]

set_propagated_clock [all_clocks]
eco_extract

# Balance core_clk's tree on the extracted routes. A pass that routes the
# resized cells again is judged anew on its own routes.
if {![info exists ::env(CIOA_BALANCE_TCL)] || ![file exists $::env(CIOA_BALANCE_TCL)]} {
  utl::error FLW 956 "No clock balance script."
}
source $::env(CIOA_BALANCE_TCL)
for {set pass 0} {$pass < $::env(CIOA_BALANCE_PASSES)} {incr pass} {
  if {[catch {balance::run $::env(CIOA_BALANCE_GOAL) $::env(CIOA_BALANCE_MARGIN) $::env(CIOA_BALANCE_SLEW) $::env(CIOA_BALANCE_ROUNDS)} resized]} {
    puts $::errorInfo
    utl::error FLW 957 "Clock balance failed: $resized"
  }
  # A buffer taken out changes the netlist, which incremental global
  # routing must see
  global_route -start_incremental
  if {[catch {balance::bypass $::env(CIOA_BALANCE_GOAL) $::env(CIOA_BALANCE_MARGIN)} joined]} {
    puts $::errorInfo
    utl::error FLW 958 "Clock balance failed: $joined"
  }
  if {[llength $resized] == 0 && $joined eq ""} {
    global_route -end_incremental
    break
  }
  eco_replace $resized $joined
  eco_extract
}
balance::report

# Split the forwarded clocks' delay chains (flow/tx_edges.tcl)
global_route -start_incremental
source [file join [file dirname [info script]] tx_edges.tcl]
foreach net [tx_edges::run] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route their nets again
global_route -end_incremental
detailed_route {*}$::all_args
eco_extract

# Read the constraints again, so that the port budgets follow the balanced
# tree as sign-off's do: they count from the register whose arrival lies
# nearest the mean, which the balance moves. In r64, on budgets from before
# the balance, the ECO read hold +6.6 ps at SS, and sign-off found an AXI
# write data input 0.6 ps short of hold in shift mode at SS.
set ::clock_tree_built 1
source $::env(CIOA_SDC)
set_propagated_clock [all_clocks]

lassign [eco_state before] slacks counts
set needed [expr {[lindex $counts 0] + [lindex $counts 1] > 0}]
foreach {setup hold} $slacks {
  if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} {
    set needed 1
  }
}

if {$needed} {
  set block [ord::get_db_block]

  # Remember each net's pins, to find the nets that the repair changes
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }

  # Lock the placed cells, and remember their cell and place
  set locked {}
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  # Setup is mended by sizes and threshold voltages alone, with no cell
  # moved, so that few routes change. In r78 the free repair put 298 buffers
  # on the routed layout for three endpoints at -9.4 ps, the 500 nets that
  # it changed were routed again around the congestion, and setup ended at
  # -41.0 ps.
  global_route -start_incremental
  repair_design -verbose
  repair_timing -setup -setup_margin $eco_setup_margin -sequence {vt_swap size} -skip_cell_moves -verbose

  # Take out or shrink hold buffers on paths that still miss setup, where
  # the hold of their loads can spare the delay and a guard. The hold
  # repair of the tree stage pads pins for the skew of its time, and the
  # routed balance moves the clocks after it. In r98 hold buffers of 30 to
  # 68 ps stood on AXI read data inputs that missed setup by 3.4 ps. A
  # smaller hold buffer is narrower and keeps its place.
  set trim_guard [expr {[info exists ::env(ECO_TRIM_GUARD)] ? $::env(ECO_TRIM_GUARD) : 5}]
  set hold_floor [expr {$eco_hold_margin + $trim_guard}]
  set candidates {}
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set buffers {}
    foreach pin [lreverse [[$path path] pins]] {
      if {![regexp {^(.*)/Y$} [get_full_name $pin] -> cell]} continue
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || ![string match HB* [[$inst getMaster] getName]]} continue
      set out_net [[$inst findITerm Y] getNet]
      if {[[$inst findITerm A] getNet] eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] > 0} continue

      # Early delay of the buffer, and the hold slack behind it
      set delay 0.0
      foreach edge {rise fall} {
        set before [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $cell/A] vertices] 0] $edge min]
        set after [sta::vertex_worst_arrival_path_rf [lindex [[sta::find_pin $cell/Y] vertices] 0] $edge min]
        if {$before eq "NULL" || $after eq "NULL"} continue
        set delay [expr {max($delay, [sta::time_sta_ui [$after arrival]] - [sta::time_sta_ui [$before arrival]])}]
      }
      set hold [get_property [get_pins $cell/Y] slack_min]
      if {![string is double -strict $hold]} {
        utl::error FLW 971 "No hold slack at $cell/Y: $hold"
      }
      lappend buffers [list $cell $delay $hold]
    }
    if {[llength $buffers]} {
      dict set candidates $endpoint $buffers
    }
  }

  # Take out the first buffer whose loads can spare its whole delay
  set trims {}
  dict for {endpoint buffers} $candidates {
    foreach buffer $buffers {
      lassign $buffer cell delay hold
      if {$hold - $delay >= $hold_floor && ![dict exists $trims $cell]} {
        dict set trims $cell [list $endpoint $delay $hold]
        dict unset candidates $endpoint
        break
      }
    }
  }
  dict for {cell facts} $trims {
    lassign $facts endpoint delay hold
    set inst [$block findInst $cell]
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set in_net [$input getNet]
    set out_net [$output getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    $input disconnect
    $output disconnect
    set wire [$out_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $out_net
    set locked [lsearch -all -inline -not -exact $locked $inst]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $in_net
    }
    puts [format "ECO: took out hold buffer %s (%.1f ps early) on the way to %s, whose hold had %.1f ps" \
      $cell $delay $endpoint $hold]
  }

  # Shrink one buffer on each other path, the fastest size that keeps hold
  set shrunk 0
  dict for {endpoint buffers} $candidates {
    foreach buffer $buffers {
      lassign $buffer cell delay hold
      set inst [$block findInst $cell]
      if {$inst eq "NULL" || ![regexp {^HB([1-4])xp67(_.*)$} [[$inst getMaster] getName] -> size suffix]} continue
      set kept ""
      for {set smaller 1} {$smaller < $size} {incr smaller} {
        replace_cell $cell HB${smaller}xp67$suffix
        set now [get_property [get_pins $cell/Y] slack_min]
        if {[string is double -strict $now] && $now >= $hold_floor} {
          set kept HB${smaller}xp67$suffix
          break
        }
      }
      if {$kept eq ""} {
        replace_cell $cell HB${size}xp67$suffix
        continue
      }
      incr shrunk
      puts [format "ECO: hold buffer %s from HB%dxp67 to %s on the way to %s, hold %.1f to %.1f ps" \
        $cell $size $kept $endpoint $hold $now]
      break
    }
  }
  puts "ECO: [dict size $trims] hold buffers taken out, $shrunk made smaller"

  # Hold is mended pin by pin, with a buffer ahead of each register or
  # macro pin that misses, where its setup slack can take the delay. The
  # stock repair also works on the TX pins, whose launch cells are kept, and
  # spent its whole buffer cap without moving them (r18 to r20).
  set eco_buffers 0
  for {set round 0} {$round < 3} {incr round} {
    set misses {}
    set port_misses 0
    foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        incr port_misses
      } else {
        lappend misses $pin
      }
    }
    puts "ECO: hold under $eco_hold_margin ps at [llength $misses] register pins and $port_misses ports"
    set inserted 0
    foreach pin $misses {
      set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
      if {$setup eq "" || $setup < 30} {
        puts "ECO: [get_full_name $pin] has $setup ps of setup, too little for a hold buffer"
        continue
      }
      # A kept cell, such as a TX launch flop, takes no buffer at its pin
      if {[catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
             -buffer_name eco_hold_$eco_buffers -net_name eco_hold_net_$eco_buffers} message]} {
        puts "ECO: no hold buffer at [get_full_name $pin]: $message"
        continue
      }
      incr eco_buffers
      incr inserted
    }
    if {$inserted == 0} break
  }
  puts "ECO: $eco_buffers hold buffers"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets on new, moved or resized cells. A change of threshold voltage keeps
  # the footprint and pins, and its nets keep their routes.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [regsub {_(SL|L|R)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
    if {[dict exists $cells_before $name]} {
      lassign [dict get $cells_before $name] master location
      set before [list [regsub {_(SL|L|R)$} $master {}] $location]
    }
    if {![dict exists $cells_before $name] || $before ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] 1
        }
      }
    }
  }

  # Route the changed nets again
  set changed 0
  foreach net [$block getNets] {
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne $pins ||
        [dict exists $touched [$net getName]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  global_route -end_incremental
  if {$changed > 0} {
    puts "ECO: $changed nets changed, routing them again"
    detailed_route {*}$::all_args
    eco_extract
    eco_state after
  } else {
    puts "ECO: nothing changed"
  }
} else {
  puts "ECO: nothing to mend"
}
