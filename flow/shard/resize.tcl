source [file join [file dirname [info script]] common.tcl]
open_stage spares

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# a buffer at every switching port keeps the top's loads off the inner nets
buffer_ports -inputs -outputs
repair_design

report_stage
save_stage
