set here [file dirname [info script]]

set clk_period 10000
source [file join $here clocks.sdc]

# shift: every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]
# shift: test mode on, as set by the TAP before the patterns
set_case_analysis 1 [get_ports test_mode]

source [file join $here drivers.sdc]
source [file join $here links.sdc]
source [file join $here spine.sdc]
set scan_budget 4000
source [file join $here test.sdc]
