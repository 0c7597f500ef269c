# Metal-only ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_DB)
read_sdc $::env(ECO_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc stop {message} {
  utl::error FLW 970 "ECO stopped: $message"
}

proc find_pin {text} {
  set block [ord::get_db_block]
  set cut [string last / $text]
  if {$cut < 0} {
    stop "'$text' names no pin"
  }
  set inst [$block findInst [string range $text 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} {
    stop "no instance [string range $text 0 [expr {$cut - 1}]]"
  }
  set iterm [$inst findITerm [string range $text [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    stop "no pin $text"
  }
  return $iterm
}

# Read the patch. Names are resolved on the start database, before any edit.
set nets {}
set steps {}
set spares {}
set file [open $::env(ECO_PATCH)]
set number 0
foreach line [split [read $file] "\n"] {
  incr number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    spare {
      if {[llength $words] != 2} { stop "line $number: spare INSTANCE" }
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL" || ![string match spare_* [$inst getName]]} {
        stop "line $number: [lindex $words 1] is no spare cell"
      }
      lappend spares $inst
    }
    net {
      if {[llength $words] != 3} { stop "line $number: net NAME INSTANCE/PIN" }
      set net [[find_pin [lindex $words 2]] getNet]
      if {$net eq "NULL"} {
        stop "line $number: [lindex $words 2] is on no net"
      }
      dict set nets [lindex $words 1] $net
    }
    new {
      if {[llength $words] != 2} { stop "line $number: new NAME" }
      set name eco_[lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        stop "line $number: net $name exists"
      }
      dict set nets [lindex $words 1] $name
    }
    cut {
      if {[llength $words] != 2} { stop "line $number: cut INSTANCE/PIN" }
      lappend steps [list cut [find_pin [lindex $words 1]]]
    }
    join {
      if {[llength $words] != 3} { stop "line $number: join INSTANCE/PIN NET" }
      if {![dict exists $nets [lindex $words 2]]} {
        stop "line $number: net [lindex $words 2] is not named above"
      }
      lappend steps [list join [find_pin [lindex $words 1]] [lindex $words 2]]
    }
    default {
      stop "line $number: unknown step [lindex $words 0]"
    }
  }
}
close $file

# Every cell that the patch wires must be a declared spare, or a cell
# whose pin the patch cuts first
foreach step $steps {
  set inst [[lindex $step 1] getInst]
  if {[string match spare_* [$inst getName]] && $inst ni $spares} {
    stop "[$inst getName] is wired but not declared as a spare"
  }
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      stop "spare [$inst getName] is in use already: [[$iterm getMTerm] getName] drives [$net getName]"
    }
  }
}

# Remember every cell, place and net
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Free the spares and nets that the patch wires from dont_touch while it
# does so, and hold them again afterwards
set held {}
foreach step $steps {
  set iterm [lindex $step 1]
  foreach object [list [$iterm getInst] [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      dict set held $object 1
    }
  }
}

# Keep the new branches on the lower layers, so that the upper ones stay as
# they are
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS)

# Wire the spares
global_route -start_incremental
foreach step $steps {
  set iterm [lindex $step 1]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[lindex $step 0] eq "cut"} {
    if {[$iterm getNet] eq "NULL"} {
      stop "$pin is on no net to cut"
    }
    puts "ECO: cut $pin from [[$iterm getNet] getName]"
    $iterm disconnect
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    stop "$pin is still on [[$iterm getNet] getName]: cut it first"
  }
  set net [dict get $nets [lindex $step 2]]
  if {[string match eco_* $net]} {
    set name $net
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    dict set nets [lindex $step 2] $net
  }
  puts "ECO: join $pin to [$net getName]"
  $iterm connect $net
}

dict for {object value} $held {
  $object setDoNotTouch 1
}

# No cell may be added, removed, moved, turned or resized
set cells_after {}
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {$cells_after ne $cells_before} {
  stop "the cells changed"
}

# Route the nets whose pins changed, and no other. A net that lost a pin
# loses its wires, which would still reach that pin. A net that only gained
# pins keeps them, and the router adds the branches to the new pins, so
# that a long net such as a reset or a clock leaf keeps its upper layers.
set touched {}
set kept {}
foreach net [$block getNets] {
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  lappend touched $name
  set lost 0
  if {[dict exists $pins_before $name]} {
    foreach id [dict get $pins_before $name] {
      if {$id ni $pins} {
        set lost 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {$lost || !$::env(ECO_KEEP_WIRES)} {
    odb::dbWire_destroy $wire
  } else {
    lappend kept $name
  }
}
puts "ECO: [llength $spares] spares used, [llength $touched] nets routed again: [join $touched {, }]"
puts "ECO: [llength $kept] of them keep their wires and gain branches: [join $kept {, }]"
global_route -end_incremental -verbose

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
foreach {variable option} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
detailed_route {*}$route_args

# The abutted register files' obstructions stand 10 nm apart, which the
# router reports at every run as three spacing violations each, with no wire
# in them. Any violation that names a net stops the ECO.
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set violations 0
set between_macros 0
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  if {[regexp {net:} $sources]} {
    incr violations
  } else {
    incr between_macros
  }
}
close $file
puts "ECO: $violations routing violations on nets, $between_macros between macro obstructions alone"
if {$violations > 0 || $between_macros != [detailed_route_num_drvs]} {
  stop "[detailed_route_num_drvs] routing violations are left, $violations of them on nets"
}

# Time the patched layout on its extracted wires. Where it misses, metal
# alone cannot serve the patch, and no database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco_check.spef]
write_spef $spef
read_spef $spef
set_propagated_clock [all_clocks]
set misses {}
foreach corner [sta::corners] {
  set setup [worst_slack -max -corner [$corner name]]
  set hold [worst_slack -min -corner [$corner name]]
  puts [format "ECO: worst setup %.1f ps and hold %.1f ps at the %s corner" $setup $hold [$corner name]]
  if {$setup < 0 || $hold < 0} {
    lappend misses [$corner name]
  }
}
foreach name $touched {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    foreach {delay label} {max setup min hold} {
      set path [lindex [find_timing_paths -path_delay $delay -through $pin] 0]
      if {$path ne ""} {
        puts [format "ECO: %s slack %.1f ps through %s" $label [get_property $path slack] [get_full_name $pin]]
      }
    }
  }
}
if {[llength $misses]} {
  stop "the patched layout misses timing at [join $misses {, }] and metal alone cannot mend it"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
