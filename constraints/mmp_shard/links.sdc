source /opt/signoff/sdc.tcl

set link_inputs [get_ports {fill_valid fill_data[*] purge_ready}]
set link_outputs [get_ports {fill_ready verdict_valid verdict_data[*] purge_valid purge_data[*]}]

set_load 5 $link_outputs

# fill, verdict and purge
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 485 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 485 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs
