set_thread_count $::env(THREADS)

foreach lib $::env(SS_LIB_FILES) {
  read_liberty -dont_use $::env(DONT_USE_CELLS) $lib
}
read_lef $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# registers keep their source names and values, so the rtl check and eqcheck can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach assignment $::env(RTL_PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(DESIGN) {*}$parameters {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize
report_results
stat

set out $::env(SYNTH_DIR)
write_netlist $out/$::env(DESIGN).v
write_register_record $out/registers.tsv
write_cell_counts -netlist $out/$::env(DESIGN).v -top $::env(DESIGN) $out/cell_counts.txt
