source [file join [file dirname [info script]] common.tcl]
open_stage spares
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)
source flow/scan/stitch_top.tcl

save_stage
