# Abstract and netlists of the final layout

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

set database $::env(RESULTS_DIR)/$::env(DATABASE)
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
set views $::env(VIEW_DIR)

# Write the abstract with every used layer blocked over the whole block
set full $::env(VIEW_WORK)/cioa_full.lef
write_abstract_lef -bloat_occupied_layers $full

# Keep the obstructions of the listed metal layers only. M9 carries nothing
# but the VDD and VSS straps, which are the supply pins, and a blockage over
# them would hide them from the chip's grid. The implant layers mean nothing
# to the chip's router.
set kept $::env(VIEW_OBSTRUCTION_LAYERS)
set source [open $full]
set target [open $views/cioa.lef w]
set in_obstruction 0
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $kept}]
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target

# Write the netlist for simulation and timing, without taps and fill
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/cioa.v

# Write the netlist with its supplies and every cell, for LVS at the chip
write_verilog -include_pwr_gnd $views/cioa_pg.v
