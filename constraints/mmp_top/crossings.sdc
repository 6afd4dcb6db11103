# tck is asynchronous to clk. The BIST start bit reaches clk through a two-flop synchronizer, and
# test_mode is static while clk runs, so each such path gets one clk period and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The BIST results are static when the synchronized done flag lets the TAP capture them, so the
# clk to tck paths get one clk period and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# rst_n is asserted asynchronously (reset synchronizer, test_mode and BIST start clears), and its
# release is synchronized, so it is bounded to one clk period with no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# aresetn is asserted asynchronously into its own synchronizer on aclk, bounded to one clk period
# with no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
