source [file join [file dirname [info script]] common.tcl]
open_clocked_stage grt -global_routing

file mkdir $::env(BUILD)/reports
detailed_route -output_drc $::env(BUILD)/reports/drt_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
check_antennas -report_file $::env(BUILD)/reports/drt_antennas.rpt

# setup at SS and hold at FF on the extracted wires, rerouting what the repair changes
extract_routed $::env(BUILD)/drt.spef
run_hook ROUTED_REPAIR_TCL

extract_routed $::env(BUILD)/drt.spef
report_stage

# a route with markers left stops here, so that no later stage takes it
set markers [detailed_route_num_drvs]
puts "drt: $markers markers left"
if {$markers > 0} {
  error "detailed routing left $markers markers, listed in $::env(BUILD)/reports/drt_drc.rpt"
}
save_stage
