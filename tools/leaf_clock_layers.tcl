# Leaf clock nets on the upper layers

# The router's layer range for clock nets leaves out the nets that reach
# register clock pins, which then take the signal layers, mostly M2 and M3.
# The tree is estimated on M5, so those leaves come later once routed, the
# more the longer their wire. set_net_routing gives the core_clk leaves the
# range that CIOA_LEAF_CLOCK_LAYERS names; ways into pins may leave it.
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {![string match clknet_*core_clk $name] && ![regexp {^clknet_.*__[0-9]+_$} $name]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $name
      break
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 958 "No core_clk leaf nets found."
}
set_net_routing -layers $::env(CIOA_LEAF_CLOCK_LAYERS) [get_nets $leaves]
puts "Clock tree: [llength $leaves] core_clk leaf nets routed on $::env(CIOA_LEAF_CLOCK_LAYERS)"
