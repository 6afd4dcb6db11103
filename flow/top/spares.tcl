source [file join [file dirname [info script]] common.tcl]
open_stage scan

source flow/spares.tcl

save_stage
