# Constraints of one mode, as the block's user reads them

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set database $::env(RESULTS_DIR)/$::env(DATABASE)
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the parasitics first, so that the port budgets count from the
# extracted clock arrivals
if {![file exists $::env(SPEF)]} {
  fail "no parasitics $::env(SPEF)"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Write the mode flat, with every helper and sourced file resolved
write_sdc $::env(VIEW_SDC)
