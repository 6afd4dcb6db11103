set here [file dirname [info script]]

# scan_en and test_mode stay free, so shift paths get hold repair in the flow
set clk_period 909
source [file join $here clocks.sdc]
source [file join $here drivers.sdc]

source [file join $here links.sdc]
source [file join $here spine.sdc]
set scan_budget 280
source [file join $here test.sdc]
