source [file join [file dirname [info script]] common.tcl]
open_stage global_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# sign-off wants a buffer at every port that switches, the links included
buffer_ports

# buffer_ports leaves aresetn unbuffered, so it gets its buffer by hand
set aresetn_loads [get_pins -of_objects [get_nets -of_objects [get_ports aresetn]] -filter "direction == input"]
if {[llength $aresetn_loads] > 0 && [llength [get_cells -quiet aresetn_buffer]] == 0} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $aresetn_loads -buffer_name aresetn_buffer -net_name aresetn_buffered
}
estimate_parasitics -placement
repair_design

save_stage
