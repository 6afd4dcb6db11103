source [file join [file dirname [info script]] common.tcl]
open_stage global_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# sign-off wants a buffer at every port that switches, the links included
buffer_ports
estimate_parasitics -placement
repair_design

save_stage
