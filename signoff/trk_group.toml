include = "signoff/trk_group.limits.toml"
design = "designs/trk_group.json"

[files]
synth = "build/trk_group/synth.v"
def = "build/trk_group/10_eco.def"
gds = "build/trk_group/trk_group.gds"

[[mode]]
name = "func"
sdc = ["constraints/trk_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_group/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/trk_group/capture.sdc"]

# the SRAM wrappers in the test modes, which the design's bench never enters,
# around the partition with the top's own files as in the design's bench
[[extra_bench]]
top = "test_mode_tb"
files = ["rtl/trk_sync.sv", "rtl/trk_clock_gate.sv", "rtl/trk_clock_mux.sv", "rtl/trk_sram_2p_512x32.sv",
         "rtl/trk_sram_1p_512x64.sv", "rtl/trk_capture.sv", "rtl/trk_cmd.sv", "rtl/trk_dump.sv", "rtl/trk_gate_enable.sv",
         "rtl/trk_loop_filter.sv", "rtl/trk_reset.sv", "rtl/trk_ring_reader.sv", "rtl/trk_sequencer.sv",
         "rtl/harebell_trk.sv", "tb/trk_model_pkg.sv", "tests/bench/test_mode_tb.sv"]
plusargs = ["+test=contents", "+test=dump", "+test=state", "+test=state_stop", "+test=ring", "+test=accumulator",
            "+test=accumulator_stop"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's memories, which the top's testbench around the partition needs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# partition port budgets, derived from the top in the plan, Timing budgets
# sample bus: launched by the register at the partition edge
[[timing.port]]
name = "sbus_*"
input_ns = [0.0, 1.5]

# reset: released by the register beside the partition
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 1.5]

# configuration: the arbiter register in the top, across the strip
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.5]

# results: the loop filter takes them in a register
[[timing.port]]
name = "res_*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

# status and mask: the sequencer
[[timing.port]]
name = "grp_*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# scan ports carry no function here, but stay bounded; scan_out feeds a lockup
# latch at the top that opens at the falling edge at the regional gate
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# The layout swaps the flops for scan flops after the floorplan and stitches the
# chains after the first placement, so scan_out is rewired and scan_in read only
# then.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are made by the layout, after synthesis"

# The partition is fed where the top's TopMetal2 straps (75.6 um pitch, each
# supply every other half pitch) cross its TopMetal1 supply pins.
[power]
sources.VDD = [
    ["TopMetal1", 80.4, 37.8], ["TopMetal1", 156.0, 37.8], ["TopMetal1", 231.6, 37.8], ["TopMetal1", 307.2, 37.8], ["TopMetal1", 382.8, 37.8], ["TopMetal1", 458.4, 37.8],
    ["TopMetal1", 534.0, 37.8], ["TopMetal1", 609.6, 37.8], ["TopMetal1", 685.2, 37.8], ["TopMetal1", 760.8, 37.8], ["TopMetal1", 836.4, 37.8], ["TopMetal1", 912.0, 37.8],
    ["TopMetal1", 987.6, 37.8], ["TopMetal1", 1063.2, 37.8], ["TopMetal1", 1138.8, 37.8], ["TopMetal1", 1214.4, 37.8], ["TopMetal1", 1290.0, 37.8], ["TopMetal1", 1365.6, 37.8],
    ["TopMetal1", 1441.2, 37.8], ["TopMetal1", 1516.8, 37.8], ["TopMetal1", 1592.4, 37.8], ["TopMetal1", 1668.0, 37.8], ["TopMetal1", 1743.6, 37.8], ["TopMetal1", 1819.2, 37.8],
    ["TopMetal1", 1894.8, 37.8], ["TopMetal1", 1970.4, 37.8], ["TopMetal1", 2046.0, 37.8], ["TopMetal1", 80.4, 113.4], ["TopMetal1", 156.0, 113.4], ["TopMetal1", 231.6, 113.4],
    ["TopMetal1", 307.2, 113.4], ["TopMetal1", 382.8, 113.4], ["TopMetal1", 458.4, 113.4], ["TopMetal1", 534.0, 113.4], ["TopMetal1", 609.6, 113.4], ["TopMetal1", 685.2, 113.4],
    ["TopMetal1", 760.8, 113.4], ["TopMetal1", 836.4, 113.4], ["TopMetal1", 912.0, 113.4], ["TopMetal1", 987.6, 113.4], ["TopMetal1", 1063.2, 113.4], ["TopMetal1", 1138.8, 113.4],
    ["TopMetal1", 1214.4, 113.4], ["TopMetal1", 1290.0, 113.4], ["TopMetal1", 1365.6, 113.4], ["TopMetal1", 1441.2, 113.4], ["TopMetal1", 1516.8, 113.4], ["TopMetal1", 1592.4, 113.4],
    ["TopMetal1", 1668.0, 113.4], ["TopMetal1", 1743.6, 113.4], ["TopMetal1", 1819.2, 113.4], ["TopMetal1", 1894.8, 113.4], ["TopMetal1", 1970.4, 113.4], ["TopMetal1", 2046.0, 113.4],
    ["TopMetal1", 80.4, 189.0], ["TopMetal1", 156.0, 189.0], ["TopMetal1", 231.6, 189.0], ["TopMetal1", 307.2, 189.0], ["TopMetal1", 382.8, 189.0], ["TopMetal1", 458.4, 189.0],
    ["TopMetal1", 534.0, 189.0], ["TopMetal1", 609.6, 189.0], ["TopMetal1", 685.2, 189.0], ["TopMetal1", 760.8, 189.0], ["TopMetal1", 836.4, 189.0], ["TopMetal1", 912.0, 189.0],
    ["TopMetal1", 987.6, 189.0], ["TopMetal1", 1063.2, 189.0], ["TopMetal1", 1138.8, 189.0], ["TopMetal1", 1214.4, 189.0], ["TopMetal1", 1290.0, 189.0], ["TopMetal1", 1365.6, 189.0],
    ["TopMetal1", 1441.2, 189.0], ["TopMetal1", 1516.8, 189.0], ["TopMetal1", 1592.4, 189.0], ["TopMetal1", 1668.0, 189.0], ["TopMetal1", 1743.6, 189.0], ["TopMetal1", 1819.2, 189.0],
    ["TopMetal1", 1894.8, 189.0], ["TopMetal1", 1970.4, 189.0], ["TopMetal1", 2046.0, 189.0], ["TopMetal1", 80.4, 264.6], ["TopMetal1", 156.0, 264.6], ["TopMetal1", 231.6, 264.6],
    ["TopMetal1", 307.2, 264.6], ["TopMetal1", 382.8, 264.6], ["TopMetal1", 458.4, 264.6], ["TopMetal1", 534.0, 264.6], ["TopMetal1", 609.6, 264.6], ["TopMetal1", 685.2, 264.6],
    ["TopMetal1", 760.8, 264.6], ["TopMetal1", 836.4, 264.6], ["TopMetal1", 912.0, 264.6], ["TopMetal1", 987.6, 264.6], ["TopMetal1", 1063.2, 264.6], ["TopMetal1", 1138.8, 264.6],
    ["TopMetal1", 1214.4, 264.6], ["TopMetal1", 1290.0, 264.6], ["TopMetal1", 1365.6, 264.6], ["TopMetal1", 1441.2, 264.6], ["TopMetal1", 1516.8, 264.6], ["TopMetal1", 1592.4, 264.6],
    ["TopMetal1", 1668.0, 264.6], ["TopMetal1", 1743.6, 264.6], ["TopMetal1", 1819.2, 264.6], ["TopMetal1", 1894.8, 264.6], ["TopMetal1", 1970.4, 264.6], ["TopMetal1", 2046.0, 264.6],
    ["TopMetal1", 80.4, 340.2], ["TopMetal1", 156.0, 340.2], ["TopMetal1", 231.6, 340.2], ["TopMetal1", 307.2, 340.2], ["TopMetal1", 382.8, 340.2], ["TopMetal1", 458.4, 340.2],
    ["TopMetal1", 534.0, 340.2], ["TopMetal1", 609.6, 340.2], ["TopMetal1", 685.2, 340.2], ["TopMetal1", 760.8, 340.2], ["TopMetal1", 836.4, 340.2], ["TopMetal1", 912.0, 340.2],
    ["TopMetal1", 987.6, 340.2], ["TopMetal1", 1063.2, 340.2], ["TopMetal1", 1138.8, 340.2], ["TopMetal1", 1214.4, 340.2], ["TopMetal1", 1290.0, 340.2], ["TopMetal1", 1365.6, 340.2],
    ["TopMetal1", 1441.2, 340.2], ["TopMetal1", 1516.8, 340.2], ["TopMetal1", 1592.4, 340.2], ["TopMetal1", 1668.0, 340.2], ["TopMetal1", 1743.6, 340.2], ["TopMetal1", 1819.2, 340.2],
    ["TopMetal1", 1894.8, 340.2], ["TopMetal1", 1970.4, 340.2], ["TopMetal1", 2046.0, 340.2], ["TopMetal1", 80.4, 415.8], ["TopMetal1", 156.0, 415.8], ["TopMetal1", 231.6, 415.8],
    ["TopMetal1", 307.2, 415.8], ["TopMetal1", 382.8, 415.8], ["TopMetal1", 458.4, 415.8], ["TopMetal1", 534.0, 415.8], ["TopMetal1", 609.6, 415.8], ["TopMetal1", 685.2, 415.8],
    ["TopMetal1", 760.8, 415.8], ["TopMetal1", 836.4, 415.8], ["TopMetal1", 912.0, 415.8], ["TopMetal1", 987.6, 415.8], ["TopMetal1", 1063.2, 415.8], ["TopMetal1", 1138.8, 415.8],
    ["TopMetal1", 1214.4, 415.8], ["TopMetal1", 1290.0, 415.8], ["TopMetal1", 1365.6, 415.8], ["TopMetal1", 1441.2, 415.8], ["TopMetal1", 1516.8, 415.8], ["TopMetal1", 1592.4, 415.8],
    ["TopMetal1", 1668.0, 415.8], ["TopMetal1", 1743.6, 415.8], ["TopMetal1", 1819.2, 415.8], ["TopMetal1", 1894.8, 415.8], ["TopMetal1", 1970.4, 415.8], ["TopMetal1", 2046.0, 415.8],
    ["TopMetal1", 80.4, 491.4], ["TopMetal1", 156.0, 491.4], ["TopMetal1", 231.6, 491.4], ["TopMetal1", 307.2, 491.4], ["TopMetal1", 382.8, 491.4], ["TopMetal1", 458.4, 491.4],
    ["TopMetal1", 534.0, 491.4], ["TopMetal1", 609.6, 491.4], ["TopMetal1", 685.2, 491.4], ["TopMetal1", 760.8, 491.4], ["TopMetal1", 836.4, 491.4], ["TopMetal1", 912.0, 491.4],
    ["TopMetal1", 987.6, 491.4], ["TopMetal1", 1063.2, 491.4], ["TopMetal1", 1138.8, 491.4], ["TopMetal1", 1214.4, 491.4], ["TopMetal1", 1290.0, 491.4], ["TopMetal1", 1365.6, 491.4],
    ["TopMetal1", 1441.2, 491.4], ["TopMetal1", 1516.8, 491.4], ["TopMetal1", 1592.4, 491.4], ["TopMetal1", 1668.0, 491.4], ["TopMetal1", 1743.6, 491.4], ["TopMetal1", 1819.2, 491.4],
    ["TopMetal1", 1894.8, 491.4], ["TopMetal1", 1970.4, 491.4], ["TopMetal1", 2046.0, 491.4]
]
sources.VSS = [
    ["TopMetal1", 42.6, 75.6], ["TopMetal1", 118.2, 75.6], ["TopMetal1", 193.8, 75.6], ["TopMetal1", 269.4, 75.6], ["TopMetal1", 345.0, 75.6], ["TopMetal1", 420.6, 75.6],
    ["TopMetal1", 496.2, 75.6], ["TopMetal1", 571.8, 75.6], ["TopMetal1", 647.4, 75.6], ["TopMetal1", 723.0, 75.6], ["TopMetal1", 798.6, 75.6], ["TopMetal1", 874.2, 75.6],
    ["TopMetal1", 949.8, 75.6], ["TopMetal1", 1025.4, 75.6], ["TopMetal1", 1101.0, 75.6], ["TopMetal1", 1176.6, 75.6], ["TopMetal1", 1252.2, 75.6], ["TopMetal1", 1327.8, 75.6],
    ["TopMetal1", 1403.4, 75.6], ["TopMetal1", 1479.0, 75.6], ["TopMetal1", 1554.6, 75.6], ["TopMetal1", 1630.2, 75.6], ["TopMetal1", 1705.8, 75.6], ["TopMetal1", 1781.4, 75.6],
    ["TopMetal1", 1857.0, 75.6], ["TopMetal1", 1932.6, 75.6], ["TopMetal1", 2008.2, 75.6], ["TopMetal1", 2083.8, 75.6], ["TopMetal1", 42.6, 151.2], ["TopMetal1", 118.2, 151.2],
    ["TopMetal1", 193.8, 151.2], ["TopMetal1", 269.4, 151.2], ["TopMetal1", 345.0, 151.2], ["TopMetal1", 420.6, 151.2], ["TopMetal1", 496.2, 151.2], ["TopMetal1", 571.8, 151.2],
    ["TopMetal1", 647.4, 151.2], ["TopMetal1", 723.0, 151.2], ["TopMetal1", 798.6, 151.2], ["TopMetal1", 874.2, 151.2], ["TopMetal1", 949.8, 151.2], ["TopMetal1", 1025.4, 151.2],
    ["TopMetal1", 1101.0, 151.2], ["TopMetal1", 1176.6, 151.2], ["TopMetal1", 1252.2, 151.2], ["TopMetal1", 1327.8, 151.2], ["TopMetal1", 1403.4, 151.2], ["TopMetal1", 1479.0, 151.2],
    ["TopMetal1", 1554.6, 151.2], ["TopMetal1", 1630.2, 151.2], ["TopMetal1", 1705.8, 151.2], ["TopMetal1", 1781.4, 151.2], ["TopMetal1", 1857.0, 151.2], ["TopMetal1", 1932.6, 151.2],
    ["TopMetal1", 2008.2, 151.2], ["TopMetal1", 2083.8, 151.2], ["TopMetal1", 42.6, 226.8], ["TopMetal1", 118.2, 226.8], ["TopMetal1", 193.8, 226.8], ["TopMetal1", 269.4, 226.8],
    ["TopMetal1", 345.0, 226.8], ["TopMetal1", 420.6, 226.8], ["TopMetal1", 496.2, 226.8], ["TopMetal1", 571.8, 226.8], ["TopMetal1", 647.4, 226.8], ["TopMetal1", 723.0, 226.8],
    ["TopMetal1", 798.6, 226.8], ["TopMetal1", 874.2, 226.8], ["TopMetal1", 949.8, 226.8], ["TopMetal1", 1025.4, 226.8], ["TopMetal1", 1101.0, 226.8], ["TopMetal1", 1176.6, 226.8],
    ["TopMetal1", 1252.2, 226.8], ["TopMetal1", 1327.8, 226.8], ["TopMetal1", 1403.4, 226.8], ["TopMetal1", 1479.0, 226.8], ["TopMetal1", 1554.6, 226.8], ["TopMetal1", 1630.2, 226.8],
    ["TopMetal1", 1705.8, 226.8], ["TopMetal1", 1781.4, 226.8], ["TopMetal1", 1857.0, 226.8], ["TopMetal1", 1932.6, 226.8], ["TopMetal1", 2008.2, 226.8], ["TopMetal1", 2083.8, 226.8],
    ["TopMetal1", 42.6, 302.4], ["TopMetal1", 118.2, 302.4], ["TopMetal1", 193.8, 302.4], ["TopMetal1", 269.4, 302.4], ["TopMetal1", 345.0, 302.4], ["TopMetal1", 420.6, 302.4],
    ["TopMetal1", 496.2, 302.4], ["TopMetal1", 571.8, 302.4], ["TopMetal1", 647.4, 302.4], ["TopMetal1", 723.0, 302.4], ["TopMetal1", 798.6, 302.4], ["TopMetal1", 874.2, 302.4],
    ["TopMetal1", 949.8, 302.4], ["TopMetal1", 1025.4, 302.4], ["TopMetal1", 1101.0, 302.4], ["TopMetal1", 1176.6, 302.4], ["TopMetal1", 1252.2, 302.4], ["TopMetal1", 1327.8, 302.4],
    ["TopMetal1", 1403.4, 302.4], ["TopMetal1", 1479.0, 302.4], ["TopMetal1", 1554.6, 302.4], ["TopMetal1", 1630.2, 302.4], ["TopMetal1", 1705.8, 302.4], ["TopMetal1", 1781.4, 302.4],
    ["TopMetal1", 1857.0, 302.4], ["TopMetal1", 1932.6, 302.4], ["TopMetal1", 2008.2, 302.4], ["TopMetal1", 2083.8, 302.4], ["TopMetal1", 42.6, 378.0], ["TopMetal1", 118.2, 378.0],
    ["TopMetal1", 193.8, 378.0], ["TopMetal1", 269.4, 378.0], ["TopMetal1", 345.0, 378.0], ["TopMetal1", 420.6, 378.0], ["TopMetal1", 496.2, 378.0], ["TopMetal1", 571.8, 378.0],
    ["TopMetal1", 647.4, 378.0], ["TopMetal1", 723.0, 378.0], ["TopMetal1", 798.6, 378.0], ["TopMetal1", 874.2, 378.0], ["TopMetal1", 949.8, 378.0], ["TopMetal1", 1025.4, 378.0],
    ["TopMetal1", 1101.0, 378.0], ["TopMetal1", 1176.6, 378.0], ["TopMetal1", 1252.2, 378.0], ["TopMetal1", 1327.8, 378.0], ["TopMetal1", 1403.4, 378.0], ["TopMetal1", 1479.0, 378.0],
    ["TopMetal1", 1554.6, 378.0], ["TopMetal1", 1630.2, 378.0], ["TopMetal1", 1705.8, 378.0], ["TopMetal1", 1781.4, 378.0], ["TopMetal1", 1857.0, 378.0], ["TopMetal1", 1932.6, 378.0],
    ["TopMetal1", 2008.2, 378.0], ["TopMetal1", 2083.8, 378.0], ["TopMetal1", 42.6, 453.6], ["TopMetal1", 118.2, 453.6], ["TopMetal1", 193.8, 453.6], ["TopMetal1", 269.4, 453.6],
    ["TopMetal1", 345.0, 453.6], ["TopMetal1", 420.6, 453.6], ["TopMetal1", 496.2, 453.6], ["TopMetal1", 571.8, 453.6], ["TopMetal1", 647.4, 453.6], ["TopMetal1", 723.0, 453.6],
    ["TopMetal1", 798.6, 453.6], ["TopMetal1", 874.2, 453.6], ["TopMetal1", 949.8, 453.6], ["TopMetal1", 1025.4, 453.6], ["TopMetal1", 1101.0, 453.6], ["TopMetal1", 1176.6, 453.6],
    ["TopMetal1", 1252.2, 453.6], ["TopMetal1", 1327.8, 453.6], ["TopMetal1", 1403.4, 453.6], ["TopMetal1", 1479.0, 453.6], ["TopMetal1", 1554.6, 453.6], ["TopMetal1", 1630.2, 453.6],
    ["TopMetal1", 1705.8, 453.6], ["TopMetal1", 1781.4, 453.6], ["TopMetal1", 1857.0, 453.6], ["TopMetal1", 1932.6, 453.6], ["TopMetal1", 2008.2, 453.6], ["TopMetal1", 2083.8, 453.6]
]
