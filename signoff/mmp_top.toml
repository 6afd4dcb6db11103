include = ["signoff/mmp_top.limits.toml", "signoff/mmp_top.bumps.toml"]
design = "designs/mmp_top.json"
patience = 3

[files]
synth = "build/mmp_top/synth/mmp_top.v"
def = "build/mmp_top/final.def"
gds = "build/mmp_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmp_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mmp_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mmp_top/bist.sdc"]

[[macro]]
name = "mmp_shard"
lef = "build/mmp_shard/views/mmp_shard.lef"
lib = { slow = "build/mmp_shard/views/mmp_shard_SS.lib", typical = "build/mmp_shard/views/mmp_shard_TT.lib", fast = "build/mmp_shard/views/mmp_shard_FF.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# the specification's budgets hold in the modes it names; these repeat the SDC's
# values in the other modes so that every port stays constrained
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["s*_fill_*", "s*_verdict_*", "s*_purge_*"]
modes = ["shift"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_clock_*", "scan_lockup_shard_*"]
reason = "scan lockup latches, at each change of clock branch along a chain and ahead of each shard's scan_in, so the next segment samples on a later clock"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "AXI4-Lite protection attributes carry no meaning for this slave"
