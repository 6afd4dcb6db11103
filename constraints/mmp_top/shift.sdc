set here [file dirname [info script]]

set clk_period 10000
set aclk_period 10000
source [file join $here clocks.sdc]
source [file join $here crossings.sdc]

# shift: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
# shift: test mode on, set through the TAP before the patterns
set_case_analysis 1 [get_pins u_tap.u_test_mode_buf/Y]

source [file join $here drivers.sdc]
source [file join $here links.sdc]
source [file join $here axi.sdc]
source [file join $here tap.sdc]
set scan_budget 4000
set scan_enable_budget 4000
set scan_out_budget 4000
source [file join $here test.sdc]
