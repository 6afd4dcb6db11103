source [file join [file dirname [info script]] common.tcl]
open_stage resize

detailed_placement
check_placement -verbose

save_stage
