source [file join [file dirname [info script]] common.tcl]
open_clocked_stage cts -placement

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
file mkdir $::env(BUILD)/reports
global_route -congestion_report_file $::env(BUILD)/reports/grt_congestion.rpt -verbose

# repair on the global routes, then route the changed nets again
estimate_parasitics -global_routing
repair_design
repair_timing -setup
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# ASAP7's LEF has no antenna rules, so this finds nothing unless the rules change
check_antennas -report_file $::env(BUILD)/reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_stage
save_stage
