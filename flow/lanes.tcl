# Lane cells behind their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]
set row_height [expr {round(0.27 * $dbu)}]
# Regions reach 0.2 um past their outer pins, less than half the TX pitch,
# so that no two overlap
set margin [expr {round(0.2 * $dbu)}]

# Each region is as wide as its group's pins and as deep as its cells need
# at this density, in whole rows, and never less than twelve rows
set lane_density 0.5

proc pin_span {names} {
  set low {}
  set high {}
  foreach name $names {
    foreach pin [[[ord::get_db_block] findBTerm $name] getBPins] {
      set box [$pin getBBox]
      set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
      set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
    }
  }
  return [list $low $high]
}

proc lane_region {name pins patterns {from_row 0}} {
  upvar 1 block block row_height row_height margin margin core_bottom core_bottom lane_density lane_density
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    set instance [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $instance]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        break
      }
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 930 "Lane region $name holds no cells."
  }

  lassign [pin_span $pins] low high
  set low [expr {$low - $margin}]
  set high [expr {$high + $margin}]
  set rows [expr {max(12, int(ceil($area / $lane_density / ($high - $low) / $row_height)))}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set bottom [expr {$core_bottom + $from_row * $row_height}]
  odb::dbBox_create $region $low $bottom $high [expr {$bottom + $rows * $row_height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Lane region %-10s %4d cells over %.1f to %.1f um, %d rows" $name [llength $members] \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] $rows]
}

# RX: each group's capture flops stand in a strip of twelve rows right above
# its pins, and its FIFO rows with their clock gates and its write side in a
# region right above that, so that every rx_clk sink is local. In one region
# of 59 rows, the capture flops spread over its depth, and their skew rose
# from 18 to 23 ps at SS (r21). TX: each group's launch flop pairs and
# output gates.
for {set group 0} {$group < 4} {incr group} {
  set rx_pins [list "rx_clk\[$group\]"]
  set tx_pins [list "tx_fwd_clk\[$group\]"]
  for {set bit [expr {32 * $group}]} {$bit < 32 * $group + 32} {incr bit} {
    lappend rx_pins "rx_data\[$bit\]"
    lappend tx_pins "tx_data\[$bit\]"
  }
  lane_region lane_rx$group $rx_pins [list "u_rx_lane$group.rise_capture*" "u_rx_lane$group.fall_capture*"]
  set rx_cells {}
  foreach part {rx_word* g_row* write_pointer* write_gray* overflow_flag* u_read_gray_sync.* u_overflow_clear_sync.*} {
    lappend rx_cells "u_rx_lane$group.$part"
  }
  lane_region lane_rxfifo$group $rx_pins $rx_cells 12
  lane_region lane_tx$group $tx_pins [list "u_tx_lane$group.g_pin*" "u_tx_lane$group.launch_*" \
    "u_tx_lane$group.u_clock_*"]
}

# The hazard table's placement guide, for global placement only
source [file join [file dirname [info script]] hazard_guide.tcl]
hazard_guide::create
