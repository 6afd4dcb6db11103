set here [file dirname [info script]]

set clk_period 909
source [file join $here clocks.sdc]

# functional mode: scan enable held low by the top
set_case_analysis 0 [get_ports scan_en]
# functional mode: the SRAM bypass and test logic are off
set_case_analysis 0 [get_ports test_mode]

source [file join $here drivers.sdc]
source [file join $here links.sdc]
source [file join $here spine.sdc]
set scan_budget 280
source [file join $here test.sdc]
