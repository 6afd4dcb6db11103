source /opt/signoff/sdc.tcl

set spine_inputs [get_ports {
  rst_n
  firm_upd_ready[*]
  firm_purge_valid firm_purge_data[*]
  cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*]
  bist_start bist_run bist_shift bist_sdi
}]
set spine_outputs [get_ports {
  firm_upd_valid[*] firm_upd_data[*]
  firm_purge_ready
  cfg_req_ready cfg_rsp_valid cfg_rsp_rdata[*] cfg_rsp_error
  bist_idle bist_done bist_fail bist_sdo
}]

set_load 10 $spine_outputs

# firm streams, firm purge, configuration, bist and reset
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 280 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set_output_delay {*}$outside -max 280 $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs
