source [file join [file dirname [info script]] common.tcl]
open_stage resize

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
