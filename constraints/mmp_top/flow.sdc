set here [file dirname [info script]]

# scan_en and test_mode stay free, so shift paths get hold repair in the flow
set clk_period 909
set aclk_period 1818
source [file join $here clocks.sdc]
source [file join $here crossings.sdc]

# test_mode is left free here. It changes only between tests, and inside a shard it selects the SRAM
# bypass ahead of the counter update, so its crossing from tck gets two clk periods.
set_max_delay 1818 -ignore_clock_latency -through [get_pins u_tap.u_test_mode_buf/Y] -to [get_clocks clk]

source [file join $here drivers.sdc]
source [file join $here links.sdc]
source [file join $here axi.sdc]
source [file join $here tap.sdc]
set scan_budget 360
set scan_enable_budget 100
set scan_out_budget 100
source [file join $here test.sdc]
