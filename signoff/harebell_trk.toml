include = "signoff/harebell_trk.limits.toml"
name = "harebell_trk"
design = "designs/harebell_trk.json"

[files]
synth = "build/harebell_trk/synth.v"
def = "build/harebell_trk/10_eco.def"
gds = "build/harebell_trk/harebell_trk.gds"

[[mode]]
name = "func"
sdc = ["constraints/harebell_trk/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harebell_trk/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/harebell_trk/capture.sdc"]

# the SRAM wrappers in the test modes, which the design's bench never enters
[[extra_bench]]
top = "test_mode_tb"
files = ["tb/trk_model_pkg.sv", "tests/bench/test_mode_tb.sv"]
plusargs = ["+test=contents", "+test=dump", "+test=state", "+test=state_stop", "+test=ring", "+test=accumulator",
            "+test=accumulator_stop"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the partition's routed views and GDS, as the top's flow copied them
[[macro]]
name = "trk_group"
lef = "build/harebell_trk/abstract/trk_group.lef"
gds = "build/harebell_trk/abstract/trk_group.gds"
lib = { slow = "build/harebell_trk/abstract/trk_group_slow.lib", typical = "build/harebell_trk/abstract/trk_group_typ.lib", fast = "build/harebell_trk/abstract/trk_group_fast.lib" }

# release 1.1: block power at the workload, typical corner, each partition with
# the power of its own run
[[goal]]
figure = "power_mw"
max = 55.0

# Outside their own mode the ports keep the budgets of the interface beside them,
# so that no port is unconstrained in any mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
input_ns = [1.0, 11.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "meas_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]

# Every crossing between cclk and sclk is a Gray-coded ring pointer, a handshake
# or toggle flop of the capture reset and the sclk activity bit, each caught by
# a two-flop synchronizer (Harebell-TRK plan, Clocks, modes and resets).
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.write_block_gray", "u_ring_reader.read_block_gray"]
reason = "Gray-coded ring block pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.request_q", "u_reset.acknowledge_q"]
reason = "capture reset request and acknowledgement, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.sclk_toggle", "u_capture.overrun_toggle"]
reason = "toggle flops of sclk activity and capture overruns, read by their changes"

# rst_n is asserted asynchronously and released through a synchronizer in each
# domain. test_mode bypasses them in the test modes, so the entry holds in func alone.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_cclk_reset_sync.stage1", "u_reset.u_cclk_reset_sync.stage2", "u_reset.u_sclk_reset_sync.stage1", "u_reset.u_sclk_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous reset, released through a synchronizer in each domain"

# The layout swaps the flops for scan flops after the floorplan and stitches the
# chains through the partitions after the first placement, so scan_out is rewired
# and scan_in read by the top's flops only then.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are made by the layout, after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a partition or the sclk domain"

# The block is fed where its TopMetal2 straps meet the die's west and east edges,
# where the chip's grid joins them. The straps beside the keep-out end at its
# edge and are fed from the west alone. The points are written by
# flow/harebell_trk/feed_points.py from the routed DEF.
[power]
sources.VDD = [
    ["TopMetal2", 14.08, 86.94], ["TopMetal2", 2627.84, 86.94], ["TopMetal2", 14.08, 162.54], ["TopMetal2", 2627.84, 162.54],
    ["TopMetal2", 14.08, 238.14], ["TopMetal2", 2627.84, 238.14], ["TopMetal2", 14.08, 313.74], ["TopMetal2", 2627.84, 313.74],
    ["TopMetal2", 14.08, 389.34], ["TopMetal2", 2627.84, 389.34], ["TopMetal2", 14.08, 464.94], ["TopMetal2", 2627.84, 464.94],
    ["TopMetal2", 14.08, 540.54], ["TopMetal2", 2627.84, 540.54], ["TopMetal2", 14.08, 616.14], ["TopMetal2", 2627.84, 616.14],
    ["TopMetal2", 14.08, 691.74], ["TopMetal2", 2627.84, 691.74], ["TopMetal2", 14.08, 767.34], ["TopMetal2", 2627.84, 767.34],
    ["TopMetal2", 14.08, 842.94], ["TopMetal2", 2627.84, 842.94], ["TopMetal2", 14.08, 918.54], ["TopMetal2", 2627.84, 918.54],
    ["TopMetal2", 14.08, 994.14], ["TopMetal2", 2627.84, 994.14], ["TopMetal2", 14.08, 1069.74], ["TopMetal2", 2627.84, 1069.74],
    ["TopMetal2", 14.08, 1126.0], ["TopMetal2", 14.08, 1145.34], ["TopMetal2", 2627.84, 1145.34], ["TopMetal2", 14.08, 1220.94],
    ["TopMetal2", 2627.84, 1220.94], ["TopMetal2", 14.08, 1296.54], ["TopMetal2", 2627.84, 1296.54], ["TopMetal2", 14.08, 1372.14],
    ["TopMetal2", 2627.84, 1372.14], ["TopMetal2", 14.08, 1447.74], ["TopMetal2", 2627.84, 1447.74], ["TopMetal2", 14.08, 1523.34],
    ["TopMetal2", 2627.84, 1523.34], ["TopMetal2", 14.08, 1598.94], ["TopMetal2", 2627.84, 1598.94], ["TopMetal2", 14.08, 1674.54],
    ["TopMetal2", 2627.84, 1674.54], ["TopMetal2", 14.08, 1750.14], ["TopMetal2", 2627.84, 1750.14], ["TopMetal2", 14.08, 1825.74],
    ["TopMetal2", 2627.84, 1825.74], ["TopMetal2", 14.08, 1901.34], ["TopMetal2", 2627.84, 1901.34], ["TopMetal2", 14.08, 1976.94],
    ["TopMetal2", 2627.84, 1976.94], ["TopMetal2", 14.08, 2052.54], ["TopMetal2", 14.08, 2128.14], ["TopMetal2", 14.08, 2203.74],
]
sources.VSS = [
    ["TopMetal2", 14.08, 49.14], ["TopMetal2", 2627.84, 49.14], ["TopMetal2", 14.08, 124.74], ["TopMetal2", 2627.84, 124.74],
    ["TopMetal2", 14.08, 200.34], ["TopMetal2", 2627.84, 200.34], ["TopMetal2", 14.08, 275.94], ["TopMetal2", 2627.84, 275.94],
    ["TopMetal2", 14.08, 351.54], ["TopMetal2", 2627.84, 351.54], ["TopMetal2", 14.08, 427.14], ["TopMetal2", 2627.84, 427.14],
    ["TopMetal2", 14.08, 502.74], ["TopMetal2", 2627.84, 502.74], ["TopMetal2", 14.08, 558.0], ["TopMetal2", 14.08, 578.34],
    ["TopMetal2", 2627.84, 578.34], ["TopMetal2", 14.08, 653.94], ["TopMetal2", 2627.84, 653.94], ["TopMetal2", 14.08, 729.54],
    ["TopMetal2", 2627.84, 729.54], ["TopMetal2", 14.08, 805.14], ["TopMetal2", 2627.84, 805.14], ["TopMetal2", 14.08, 880.74],
    ["TopMetal2", 2627.84, 880.74], ["TopMetal2", 14.08, 956.34], ["TopMetal2", 2627.84, 956.34], ["TopMetal2", 14.08, 1031.94],
    ["TopMetal2", 2627.84, 1031.94], ["TopMetal2", 14.08, 1107.54], ["TopMetal2", 2627.84, 1107.54], ["TopMetal2", 14.08, 1183.14],
    ["TopMetal2", 2627.84, 1183.14], ["TopMetal2", 14.08, 1258.74], ["TopMetal2", 2627.84, 1258.74], ["TopMetal2", 14.08, 1334.34],
    ["TopMetal2", 2627.84, 1334.34], ["TopMetal2", 14.08, 1409.94], ["TopMetal2", 2627.84, 1409.94], ["TopMetal2", 14.08, 1485.54],
    ["TopMetal2", 2627.84, 1485.54], ["TopMetal2", 14.08, 1561.14], ["TopMetal2", 2627.84, 1561.14], ["TopMetal2", 14.08, 1636.74],
    ["TopMetal2", 2627.84, 1636.74], ["TopMetal2", 14.08, 1690.0], ["TopMetal2", 14.08, 1712.34], ["TopMetal2", 2627.84, 1712.34],
    ["TopMetal2", 14.08, 1787.94], ["TopMetal2", 2627.84, 1787.94], ["TopMetal2", 14.08, 1863.54], ["TopMetal2", 2627.84, 1863.54],
    ["TopMetal2", 14.08, 1939.14], ["TopMetal2", 2627.84, 1939.14], ["TopMetal2", 14.08, 2014.74], ["TopMetal2", 14.08, 2090.34],
    ["TopMetal2", 14.08, 2165.94],
]
