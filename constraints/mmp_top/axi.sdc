source /opt/signoff/sdc.tcl

set axi_inputs [get_ports {
  axi_awvalid axi_awaddr[*] axi_awprot[*]
  axi_wvalid axi_wdata[*] axi_wstrb[*]
  axi_bready
  axi_arvalid axi_araddr[*] axi_arprot[*]
  axi_rready
}]
set axi_outputs [get_ports {
  axi_awready axi_wready
  axi_bvalid axi_bresp[*]
  axi_arready
  axi_rvalid axi_rdata[*] axi_rresp[*]
}]

set_load 10 $axi_outputs

# AXI4-Lite slave
set outside [at_mean_arrival aclk]
set_input_delay {*}$outside -max 1000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs
