set here [file dirname [info script]]

set clk_period 909
set aclk_period 1818
source [file join $here clocks.sdc]
source [file join $here crossings.sdc]

# functional mode: scan enable held low
set_case_analysis 0 [get_ports scan_en]
# functional mode: test_mode (the TAP's SCAN register) is low
set_case_analysis 0 [get_pins u_tap.u_test_mode_buf/Y]

source [file join $here drivers.sdc]
source [file join $here links.sdc]
source [file join $here axi.sdc]
source [file join $here tap.sdc]
set scan_budget 360
set scan_enable_budget 100
set scan_out_budget 100
source [file join $here test.sdc]
