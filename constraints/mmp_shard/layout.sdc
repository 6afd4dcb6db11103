set here [file dirname [info script]]

# the flow's constraints, which synthesis reads alone, so that the netlist and the pins it leads
# to stay those of release 1.1
source [file join $here flow.sdc]

# The shard's own budgets leave most port paths 80 to 290 ps of slack, and between builds those
# paths drift by as much, which the top then pays (firm purge and configuration responses by 50 to
# 75 ps, from the spares alone). The flow holds each group to what release 1.1 used, about 20 ps
# over: the budget plus the slack that group had there, less 20 ps.
set_input_delay {*}$outside -max 540 [get_ports purge_ready]
set_input_delay {*}$outside -max 340 [get_ports {firm_upd_ready[*]}]
set_input_delay {*}$outside -max 360 [get_ports {firm_purge_valid firm_purge_data[*]}]
set_input_delay {*}$outside -max 390 [get_ports {cfg_req_valid cfg_req_write cfg_req_addr[*] cfg_req_wdata[*]}]
set_input_delay {*}$outside -max 350 [get_ports {bist_start bist_run bist_shift bist_sdi}]
set_output_delay {*}$outside -max 590 [get_ports {fill_ready verdict_valid verdict_data[*] purge_valid purge_data[*]}]
set_output_delay {*}$outside -max 540 [get_ports {firm_upd_valid[*] firm_upd_data[*] firm_purge_ready}]
set_output_delay {*}$outside -max 420 [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_rdata[*] cfg_rsp_error}]
set_output_delay {*}$outside -max 540 [get_ports {bist_idle bist_done bist_fail bist_sdo}]

# The top's lockup latches open at the falling edge on the spine's tree, about 100 ps after the
# shard's register mean, so scan_in reaches the shard some 600 ps after that mean in the top's
# func timing. The flow's scan budget left 190 um of weak wiring on one segment's input (run 623).
set_input_delay {*}$outside -max 620 [get_ports {scan_in[*]}]
