source [file join [file dirname [info script]] common.tcl]
open_clocked_stage grt global_routing

file mkdir $::env(BUILD)/reports
detailed_route -output_drc $::env(BUILD)/reports/drt_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# The global routes' estimate put the spine's tree about 40 ps later than the extracted wires do,
# and the shards then came late by that much. The balance is made again on the extracted wires.
# Only the balance buffers may move, so that the other cells keep their wires.
extract_routed $::env(BUILD)/drt.spef
set parasitics extract
follow_clock_tree
global_route -start_incremental
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
balance_clocks
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(BUILD)/reports/drt_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# setup at SS and hold at FF on the extracted wires, by the router's own repair where the make
# include names one
extract_routed $::env(BUILD)/drt.spef
if {$::env(ROUTED_REPAIR_TCL) ne ""} {
  source $::env(ROUTED_REPAIR_TCL)
  extract_routed $::env(BUILD)/drt.spef
}
check_antennas -report_file $::env(BUILD)/reports/drt_antennas.rpt

report_stage
save_stage
