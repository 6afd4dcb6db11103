source [file join [file dirname [info script]] common.tcl]
open_stage drt

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage
