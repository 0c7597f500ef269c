# Global routing preparation

# The step's repairs may use the kit's hold cells (flow/flow.mk). The step
# reads its list of barred cells after this hook.
if {[llength $::env(CIOA_ROUTE_DONT_USE)] < 20 || "HB1xp67_ASAP7*" in $::env(CIOA_ROUTE_DONT_USE)} {
  utl::error FLW 957 "The global routing step's list of barred cells is wrong: $::env(CIOA_ROUTE_DONT_USE)"
}
set ::env(DONT_USE_CELLS) $::env(CIOA_ROUTE_DONT_USE)

# Route the core_clk leaf nets on the layers that the tree was estimated on,
# by the router's own setting in tools/
if {![info exists ::env(CIOA_LEAF_CLOCK_TCL)] || ![file exists $::env(CIOA_LEAF_CLOCK_TCL)]} {
  utl::error FLW 959 "No leaf clock layer settings."
}
source $::env(CIOA_LEAF_CLOCK_TCL)

# Leave the scan inputs out of the step's hold repair
set ::scan_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *] -filter "name == SI"]
set_false_path -hold -to $::scan_inputs
