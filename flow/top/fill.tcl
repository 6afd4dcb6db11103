source [file join [file dirname [info script]] common.tcl]
open_stage drt

# the filler cells' names match the platform's *xp* bar
unset_dont_use $::env(FILL_CELLS)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage
