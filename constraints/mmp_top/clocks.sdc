create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 [expr {$aclk_period / 2}]] [get_ports aclk]
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 27 [get_clocks {clk aclk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk tck}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they carry twice the cell derate
set sram_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
