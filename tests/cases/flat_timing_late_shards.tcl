# Each shard's clock arrives 150 ps late. A set_clock_latency on the shard's clock pin would
# replace the propagated latency of the whole tree below it, so the 150 ps go on the wire from the
# top's tap to the shard's first clock buffer instead.
foreach shard {u_shard0 u_shard1 u_shard2 u_shard3} {
  set tap [get_pins -of_objects [get_nets -of_objects [get_pins $shard/clk]] -filter "direction == output"]
  set root [get_pins -of_objects [get_nets $shard/clk] -filter "direction == input && is_hierarchical == 0"]
  set_assigned_delay -net -from $tap -to $root 150
}
