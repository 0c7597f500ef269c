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
