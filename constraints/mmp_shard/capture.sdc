set here [file dirname [info script]]

set clk_period 909
source [file join $here clocks.sdc]

# capture: scan flops take D
set_case_analysis 0 [get_ports scan_en]
# capture: test mode on, the SRAM bypass feeds the capture flops
set_case_analysis 1 [get_ports test_mode]

source [file join $here drivers.sdc]
source [file join $here links.sdc]
source [file join $here spine.sdc]
set scan_budget 280
source [file join $here test.sdc]
