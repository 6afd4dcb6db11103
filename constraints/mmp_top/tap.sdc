source /opt/signoff/sdc.tcl

set tap_inputs [get_ports {tms tdi}]
set tap_outputs [get_ports {tdo tdo_en}]

set_load 10 $tap_outputs

# test access port
set outside [at_mean_arrival tck]
set_input_delay {*}$outside -max 8000 $tap_inputs
set_input_delay {*}$outside -min 0 $tap_inputs
set_output_delay {*}$outside -max 8000 $tap_outputs
set_output_delay {*}$outside -min 0 $tap_outputs
