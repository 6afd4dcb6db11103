read_db $::env(SCAN_DB_IN)
source [file join [file dirname [info script]] stitch_$::env(SCAN_LEVEL).tcl]

# legalized here only to measure the chains as detailed placement will leave them
if {[scan_setting SCAN_LEGALIZE 0]} {
  detailed_placement
  check_placement
}

set prefix [file rootname $::env(SCAN_DB_OUT)]
write_db $::env(SCAN_DB_OUT)
write_def $prefix.def
write_verilog $prefix.v
