source [file join [file dirname [info script]] common.tcl]
open_stage global_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

estimate_parasitics -placement
repair_design

save_stage
