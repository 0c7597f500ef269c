# Lane cells behind their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [[$block getCoreArea] yMin]

# Each group's RX capture flops, and its TX output muxes with their launch
# flops, must lie in a strip above that group's pins, so that data and clock
# of a group meet the pins alike. The strip is twelve rows deep.
set depth [expr {round(12 * 0.27 * $dbu)}]
set margin [expr {round(0.5 * $dbu)}]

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

proc lane_region {name pins patterns} {
  upvar 1 block block depth depth margin margin core_bottom core_bottom
  lassign [pin_span $pins] low high
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$low - $margin}] $core_bottom [expr {$high + $margin}] [expr {$core_bottom + $depth}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set instance [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $instance]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts [format "Lane region %-10s %4d cells over %.1f to %.1f um" $name $count \
    [expr {double($low) / [$block getDbUnitsPerMicron]}] [expr {double($high) / [$block getDbUnitsPerMicron]}]]
  if {$count == 0} {
    utl::error FLW 930 "Lane region $name holds no cells."
  }
}

for {set group 0} {$group < 4} {incr group} {
  set rx_pins [list "rx_clk\[$group\]"]
  set tx_pins [list "tx_fwd_clk\[$group\]"]
  for {set bit [expr {32 * $group}]} {$bit < 32 * $group + 32} {incr bit} {
    lappend rx_pins "rx_data\[$bit\]"
    lappend tx_pins "tx_data\[$bit\]"
  }
  lane_region lane_rx$group $rx_pins [list "u_rx_lane$group.rise_capture*" "u_rx_lane$group.fall_capture*"]
  lane_region lane_tx$group $tx_pins [list "u_tx_lane$group.g_pin*" "u_tx_lane$group.launch_*" \
    "u_tx_lane$group.u_clock_*"]
}
