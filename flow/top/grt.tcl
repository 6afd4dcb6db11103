source [file join [file dirname [info script]] common.tcl]
open_clocked_stage cts placement

foreach {layers adjustment} $::env(ROUTING_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
file mkdir $::env(BUILD)/reports
global_route -congestion_report_file $::env(BUILD)/reports/grt_congestion.rpt -verbose

# The global routes put the spine's tree some 90 ps later than the extracted wires do, so the
# balance is left as the tree's stage made it, and is made again on the extracted wires. Balanced
# here, the spine moved 92 ps early and the repair left the paths into the shards 107 ps short
# after routing. For the same reason hold repaired here can put delay cells ahead of shard pins and
# link ports that the extracted wires don't need (run 621); GRT_HOLD_SLACK_MARGIN sets how much it
# takes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(GRT_HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# The rerouted nets move setup again, so the repair takes a second pass on their routes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_hold $::env(GRT_HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Timing repair removes port buffers that it finds redundant (aresetn and nine axi_wdata bits in
# the first whole sign-off), and kept as dont_touch from the resize stage they cost 70 ps of
# setup on the links. So each input that reaches logic directly gets its buffer back here.
global_route -start_incremental
set restored 0
foreach port [get_ports *] {
  set name [get_name $port]
  if {$name in {clk aclk tck} || [get_property $port direction] ne "input"} {
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $port]]
  if {[llength $loads] == 0} {
    continue
  }
  set unbuffered 0
  foreach pin $loads {
    if {![regexp {^(BUF|HB)} [get_property [get_cells -of_objects $pin] ref_name]] || [llength $loads] > 1} {
      set unbuffered 1
    }
  }
  if {$unbuffered} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets -of_objects $port] \
      -buffer_name port_buffer_$restored -net_name port_buffer_net_$restored
    puts "grt: port buffer restored on $name"
    incr restored
  }
}
detailed_placement
global_route -end_incremental
puts "grt: $restored port buffers restored"
check_placement -verbose

# ASAP7's LEF has no antenna rules, so this finds nothing unless the rules change
check_antennas -report_file $::env(BUILD)/reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_stage
save_stage
