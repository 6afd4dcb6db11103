source /opt/signoff/sdc.tcl

set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_load 10 $scan_outputs

# test mode and scan
set outside [at_mean_arrival clk]
# test_mode is a static bit of the TAP, set before any test and held by case analysis in every
# sign-off mode, so the flow times it from the clock edge and spends no repair on it
set_input_delay {*}$outside -max 0 [get_ports test_mode]
set_input_delay {*}$outside -min 0 [get_ports test_mode]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
