kind = "block"
kit = "asap7"
cells = 140000

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 1.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x256 = 1.5

[[goal]]
figure = "bench_fill_rate_pct"
min = 100

# die at 62% utilization: 25,429 um2 of placed cells and macros at RTL freeze,
# a square core and the 1.08 um ring
[[goal]]
figure = "die_area_um2"
max = 41900
