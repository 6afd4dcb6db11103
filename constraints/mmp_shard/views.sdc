set here [file dirname [info script]]

# no driving cells here, because the timing model would count the clock driver into every arc
set clk_period 909
source [file join $here clocks.sdc]

source [file join $here links.sdc]
source [file join $here spine.sdc]
set scan_budget 280
source [file join $here test.sdc]
