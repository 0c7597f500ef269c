# Synthesis of the adapter

set out $::env(SYNTH_DIR)
file mkdir $out

# Libraries, the slow corner first because the first library sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high $::env(SYNTH_TIE_HIGH) -low $::env(SYNTH_TIE_LOW)

# Layout figures from the kit's LEF
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

# Keep every register of the RTL under its own name and polarity, so that
# the equivalence checks and the scan scripts can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

write_netlist $out/$::env(SYNTH_TOP).v
