source [file join [file dirname [info script]] common.tcl]
open_stage global_place

source flow/spares.tcl

save_stage
