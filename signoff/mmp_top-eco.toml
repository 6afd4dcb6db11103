include = ["signoff/mmp_top.limits.toml", "signoff/mmp_top.bumps.toml"]
design = "designs/mmp_top.json"
patience = 3

# the shard's whole run, whose report the levels check reads (macro mmp_shard below); the BIST
# configuration gives the shard's BIST power as a figure instead
[vars]
shard_run = "mmp_shard"

# the trial ECO's layout, from the routed top that it starts from
[files]
synth = "build/mmp_top/synth/mmp_top.v"
def = "build/eco_trial/eco/mmp_top.def"
gds = "build/eco_trial/eco/mmp_top.gds"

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
lef = "build/eco_trial/mmp_shard_views/mmp_shard.lef"
gds = "build/eco_trial/mmp_shard_views/mmp_shard.gds"
report = "build/signoff/$shard_run/report.json"
lib = { slow = "build/eco_trial/mmp_shard_views/mmp_shard_SS.lib", typical = "build/eco_trial/mmp_shard_views/mmp_shard_TT.lib", fast = "build/eco_trial/mmp_shard_views/mmp_shard_FF.lib" }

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
hold = { scan_en = 0, "u_shard*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement. A shard's scan_in is fed from the top's segment and lockup latch in the layout, and from the scan_in port in the RTL; the shard reads it only while scan_en is 1, which its own rtl check shows with scan_en at 0"

# clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_start_bit"]
reason = "the TAP's BIST start bit, held until the TAP clears it, into the core's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done"]
reason = "BIST done, set at the end of a run and held until the next start or rst_n, into the TAP's two-flop synchronizer. The start and rst_n clear done within a few clk cycles, while the synchronizer still holds the old value for two tck edges, so the TAP captures done as 0 at the two tck edges after a rising start bit and after rst_n"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_axi_reset_sync.stage1", "u_axi_reset_sync.stage2"]
reason = "the AXI reset is asserted asynchronously and released through its two-flop reset synchronizer on aclk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "the core reset is asserted asynchronously and released through its two-flop reset synchronizer on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tap.bist_start_bit", "u_tap.done_hold", "u_tap.tdo_en_q", "u_tap.test_logic_reset_seen", "u_tap.test_mode_q"]
reason = "the raw rst_n clears the TAP's BIST start, test mode and TDO enable bits so that none survives a system reset with TCK stopped. These bits load only in Update-DR or Update-IR, so no tck edge meets their release unless the TAP is driven during the reset, which the test program does not do. rst_n also sets the done hold, which empties in two tck edges, and a release that meets a tck edge moves only the end of the hold by one edge. It also clears the flag that lets Update-DR load the test controls, which sets while the controller is in Test-Logic-Reset. A release that meets a tck edge can at worst leave the flag clear, and the test controls with it, until the next Test-Logic-Reset"

[[crossing]]
scheme = "static"
from = ["u_bist.chain_results", "u_bist.fail", "u_bist.top_results"]
to = ["u_tap.dr"]
reason = "The fail flag is set at the clk edge that sets done, and the results at or before it. A start clears fail and done together, rst_n clears all of them, and otherwise the results change only in the run after a start, while done is 0. A capture whose done bit is 1 shows done as sampled two tck edges earlier, and the TAP captures done as 0 at the two tck edges after a rising start bit and after rst_n, so such a capture shows the fail flag and results of the run that set done, settled for at least a tck period. A capture whose done bit is 0 is discarded by the test program (bench runs bist and bist_fault poll done first)"

[[allow]]
what = "latch"
names = ["scan_lockup_clock_*", "scan_lockup_shard_*"]
reason = "scan lockup latches, at each change of clock branch along a chain and ahead of each shard's scan_in, so the next segment samples on a later clock"

[[allow]]
what = "unread_input"
names = ["axi_awprot", "axi_arprot"]
reason = "AXI4-Lite protection attributes carry no meaning for this slave"

# A metal-only ECO keeps every cell, filler and tap of the routed top in place, with its ports,
# pin shapes and outline, so only wires and vias may differ from it.
[frozen]
start = "build/eco_trial/base/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
