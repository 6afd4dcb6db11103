include = "signoff/mmp_shard.limits.toml"
design = "designs/mmp_shard.json"
patience = 3

[files]
synth = "build/mmp_shard/synth/mmp_shard.v"
def = "build/mmp_shard/final.def"
gds = "build/mmp_shard/views/mmp_shard.gds"

[[mode]]
name = "func"
sdc = ["constraints/mmp_shard/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mmp_shard/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mmp_shard/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mmp_shard/bist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# shard budgets: the top's link budget plus clock residual and channel, and the
# spine share left after the top's register and the spine wire
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["fill_*", "verdict_*", "purge_*"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rst_n", "firm_upd_*", "firm_purge_*", "cfg_*", "bist_*"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_out_*"]
reason = "lockup latches between the last flop of each scan segment and scan_out, so a segment can feed the top's chain on a later clock"

[[allow]]
what = "unread_input"
names = ["cfg_req_addr[0]", "cfg_req_addr[1]"]
reason = "configuration addresses are byte addresses of 32-bit words, so bits 1:0 select nothing"

# Release 1.2 keeps release 1.1's outline, ports and pin shapes, so the integrator's floorplan and
# abstract hold. The start is release 1.1's routed layout, rebuilt from its commit by make release-base.
[frozen]
start = "build/release-1.1/build/mmp_shard/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
