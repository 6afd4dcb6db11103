set here [file dirname [info script]]

# no driving cells here, because the timing model would count the clock driver into every arc
set clk_period 909
set aclk_period 1818
source [file join $here clocks.sdc]
source [file join $here crossings.sdc]

# The flow's test_mode exception names a pin inside the TAP and shapes no arc at a port, so it is
# left out, and a netlist of the view alone can read these constraints too.
source [file join $here links.sdc]
source [file join $here axi.sdc]
source [file join $here tap.sdc]
set scan_budget 360
set scan_enable_budget 100
set scan_out_budget 100
source [file join $here test.sdc]
