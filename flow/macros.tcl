# Macro placement by data flow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set middle_x [expr {($core_left + $core_right) / 2}]

# Grids: sites across, and rows that also keep the M4 pins on M4 tracks.
# The hooks run inside a procedure, so shared values live in the global
# namespace.
set ::macro_x_grid 0.054
set ::macro_y_grid 2.16
set x_grid $::macro_x_grid
set y_grid $::macro_y_grid

# Band sizes
set west_strip 10.8
set center_gap 10.8
set hazard_channel 12.096
set middle_band_at 0.35

proc snap {value grid {way round}} {
  set steps [expr {$value / $grid}]
  switch $way {
    ceil { set steps [expr {ceil($steps - 1e-6)}] }
    floor { set steps [expr {floor($steps + 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  return [expr {$steps * $grid}]
}

# Find the register files by master, and their roles by wrapper instance.
# Their pins lie on M4 along one side: west in R0, east in MY.
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeregfile_64x64 fakeregfile_128x64}} continue
  set name [$inst getName]
  if {[regexp {u_(wbuf|rbuf|hazard_way)([0-9]+)[./]u_macro$} $name -> role index]} {
    dict set macros $role$index $inst
  } elseif {[regexp {u_hdr_store[./]u_macro$} $name]} {
    dict set macros hdr_store $inst
  } else {
    utl::error FLW 901 "Register file $name has no place in the floorplan."
  }
}
foreach needed {hdr_store hazard_way0 hazard_way1 hazard_way2 hazard_way3} {
  if {![dict exists $macros $needed]} {
    utl::error FLW 902 "Register file $needed is missing."
  }
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc put {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round([snap $x $::macro_x_grid] * $dbu)}] [expr {round([snap $y $::macro_y_grid] * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-12s %-40s at %8.3f %8.3f %s" [[$inst getMaster] getName] [$inst getName] \
    [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] yMin]) / $dbu}] $orient]
}

# Put the hazard ways at the phase against the M5 supply straps at which
# they routed clean in r11: way 1's pin edge 1.05 um past the start of a
# strap pair (pairs every 2.7 um from 0.3 um into the core, pdn.tcl). The
# outline follows the RTL, and at phases of 0.51 and 0.0 um detailed routing
# left 257 and 378 markers along the pins of ways 1 and 2.
proc strap_phase {insts edge_inst phase} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps_from [expr {double([[$block getCoreArea] xMin]) / $dbu + 0.3}]
  set edge [expr {double([[$edge_inst getBBox] xMin]) / $dbu}]
  set offset [expr {fmod($edge - $straps_from - $phase, 2.7)}]
  if {$offset > 1.35} {
    set offset [expr {$offset - 2.7}]
  }
  set shift [expr {-round($offset / $::macro_x_grid) * $::macro_x_grid}]
  foreach inst $insts {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$box xMin] + round($shift * $dbu)}] [$box yMin]
    $inst setPlacementStatus FIRM
  }
  puts [format "Macros %s moved %.3f um to their strap phase" [lmap inst $insts {$inst getName}] $shift]
}

# Middle band: the write buffers in the west half and the read buffers in
# the east half. Pair k holds words k and k+4 of a line, which share data
# bits 64k+63 to 64k of a beat, and lies below those bits' pins. The left
# macro of a pair is mirrored so that both pin edges face the channel.
lassign [macro_size [dict get $macros hazard_way0]] wide_width tall_height
set buffer [expr {[dict exists $macros wbuf0] ? [dict get $macros wbuf0] : [dict get $macros rbuf0]}]
lassign [macro_size $buffer] buffer_width buffer_height
set band_bottom [snap [expr {$core_bottom + $middle_band_at * $core_height}] $y_grid ceil]
set half_width [expr {($core_width - $west_strip - $center_gap) / 2}]
set pair_width [expr {$half_width / 4}]
foreach role {wbuf rbuf} start [list [expr {$core_left + $west_strip}] [expr {$middle_x + $center_gap / 2}]] {
  for {set word 0} {$word < 4} {incr word} {
    set left $role$word
    set right $role[expr {$word + 4}]
    if {![dict exists $macros $left] || ![dict exists $macros $right]} {
      utl::error FLW 903 "Register file pair $left and $right is incomplete."
    }
    set pair_left [snap [expr {$start + $word * $pair_width}] $x_grid ceil]
    set pair_right [snap [expr {$start + ($word + 1) * $pair_width - $buffer_width}] $x_grid floor]
    put [dict get $macros $left] $pair_left $band_bottom MY
    put [dict get $macros $right] $pair_right $band_bottom R0
  }
}

# North band: the hazard ways at the middle, just above the buffers, in two
# pairs whose channels hold the lookup and the issue decision
set hazard_bottom [snap [expr {$band_bottom + $buffer_height + $y_grid}] $y_grid]
set hazard_span [expr {4 * $wide_width + 2 * $hazard_channel}]
set hazard_left [expr {$middle_x - $hazard_span / 2}]
put [dict get $macros hazard_way0] $hazard_left $hazard_bottom MY
put [dict get $macros hazard_way1] [expr {$hazard_left + $wide_width + $hazard_channel}] $hazard_bottom R0
put [dict get $macros hazard_way2] [expr {$hazard_left + 2 * $wide_width + $hazard_channel}] $hazard_bottom MY
put [dict get $macros hazard_way3] [expr {$hazard_left + 3 * $wide_width + 2 * $hazard_channel}] $hazard_bottom R0
strap_phase [lmap way {0 1 2 3} {dict get $macros hazard_way$way}] [dict get $macros hazard_way1] 1.05

# South band: the header store at the middle, between the buffer band and
# the packer, with its pins facing west toward the request side of the packer
set store_bottom [expr {$band_bottom - $y_grid - $tall_height}]
if {$store_bottom < $core_bottom || $hazard_bottom + $tall_height > $core_top} {
  utl::error FLW 904 "The core is too low for the three macro bands."
}
put [dict get $macros hdr_store] [expr {$middle_x - $wide_width / 2}] $store_bottom R0
