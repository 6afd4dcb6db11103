source [file join [file dirname [info script]] common.tcl]
open_stage scan

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# scan stitching by placement goes here, ahead of resizing and detailed placement
run_hook POST_GLOBAL_PLACE_TCL

save_stage
