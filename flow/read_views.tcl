# Read the abstract and the timing models back

# Abstract: size, pins and obstruction layers
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $::env(VIEW_TOP)]
if {$master eq "NULL"} {
  puts "lef_macro none"
} else {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts "lef_macro [$master getName] [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]"
  foreach mterm [$master getMTerms] {
    puts "lef_pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
  }
  set layers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }
  puts "lef_obstructions $layers"
}

# Timing models: each bit of each port, and the count of arc sets
foreach lib $::env(VIEW_LIBS) {
  set known [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $lib
  set name ""
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} {
      set name [get_name $library]
    }
  }
  set cell [get_lib_cells -quiet $name/$::env(VIEW_TOP)]
  if {$cell eq ""} {
    puts "lib_cell $name none"
    continue
  }
  puts "lib_cell $name $::env(VIEW_TOP)"
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set bits [list $port]
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [$members next]
      }
      $members finish
    }
    foreach bit $bits {
      set kind [expr {[$bit is_pwr_gnd] ? "supply" : "signal"}]
      puts "lib_pin $name [$bit name] [get_property $bit direction] $kind"
    }
  }
  $ports finish
  puts "lib_arcs $name [llength [$cell timing_arc_sets]]"
}
