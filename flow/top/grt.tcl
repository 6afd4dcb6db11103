source [file join [file dirname [info script]] common.tcl]
open_clocked_stage cts placement

foreach {layers adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir $::env(BUILD)/reports
global_route -congestion_report_file $::env(BUILD)/reports/grt_congestion.rpt -verbose

# The routes move the trees' arrivals, so the balance is made again before the repair on the
# global routes. The changed nets are then routed again.
estimate_parasitics -global_routing
global_route -start_incremental
balance_clocks
repair_design
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental

# The rerouted nets move setup again, so the repair takes a second pass on their routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_hold
detailed_placement
global_route -end_incremental
check_placement -verbose

# ASAP7's LEF has no antenna rules, so this finds nothing unless the rules change
check_antennas -report_file $::env(BUILD)/reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_stage
save_stage
