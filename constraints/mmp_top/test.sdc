source /opt/signoff/sdc.tcl

set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_load 10 $scan_outputs

# scan
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs

# scan_en changes only between shift and capture, with idle tester cycles around the change, so
# outside shift its budget is short and leaves the top's enable tree time to reach the shards
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# scan_out leaves each shard through a lockup latch that opens half a cycle after the edge, and
# carries data only in shift; outside shift its budget is short
set_output_delay {*}$outside -max $scan_out_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
