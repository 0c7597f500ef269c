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
  if {$driver eq "NULL"} continue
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

# Hang each register file clock pin on the nearest leaf buffer's net
foreach entry $::macro_clock_pins {
  lassign $entry iterm old_name
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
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
  $iterm connect $best
  puts [format "Clock tree: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

source [file join [file dirname [info script]] tx_clock.tcl]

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
