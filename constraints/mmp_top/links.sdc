source /opt/signoff/sdc.tcl

set link_inputs [get_ports {s*_fill_valid s*_fill_data[*] s*_purge_ready}]
set link_outputs [get_ports {s*_fill_ready s*_verdict_valid s*_verdict_data[*] s*_purge_valid s*_purge_data[*]}]

set_load 5 $link_outputs

# fill, verdict and purge of the four shards
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 410 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 410 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
