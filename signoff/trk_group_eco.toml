include = "signoff/trk_group.limits.toml"
design = "designs/trk_group_eco.json"

# Release 1.2: the P-code ECO on release 1.1's routed partition. The start is
# that database as make rebuilds it; the patched RTL's netlist is the reference.
[files]
synth = "build/eco/trk_group/synth.v"
def = "build/eco/trk_group/10_eco.def"
gds = "build/eco/trk_group/trk_group.gds"

[[mode]]
name = "func"
sdc = ["constraints/trk_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_group/shift.sdc"]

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
modes = ["shift"]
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

# The ECO starts from release 1.1's routed partition as make rebuilds it.
[frozen]
# except: written by flow/eco/frozen.py from the patch and the cells that it swept
except = [
    "_19734_",
    "_19735_",
    "_19748_",
    "_19752_",
    "_19755_",
    "_19756_",
    "_19757_",
    "_19761_",
    "_19771_",
    "_19778_",
    "_19779_",
    "_19782_",
    "_19783_",
    "_19784_",
    "_19800_",
    "_19820_",
    "_19870_",
    "_20648_",
    "_20649_",
    "_20664_",
    "_21739_",
    "_21740_",
    "_21741_",
    "_21743_",
    "_21744_",
    "_21745_",
    "_21746_",
    "_21751_",
    "_21752_",
    "_21753_",
    "_21756_",
    "_21766_",
    "_21767_",
    "_21770_",
    "_21773_",
    "_21775_",
    "_21776_",
    "_21777_",
    "_22114_",
    "_22121_",
    "_22122_",
    "_22132_",
    "_22133_",
    "_22134_",
    "_22138_",
    "_22139_",
    "_22140_",
    "_22141_",
    "_22150_",
    "_22154_",
    "_22161_",
    "_22165_",
    "_22167_",
    "_22183_",
    "_22185_",
    "_22186_",
    "_22187_",
    "_22188_",
    "_22189_",
    "_22190_",
    "_22191_",
    "_22192_",
    "_22193_",
    "_22213_",
    "_22214_",
    "_22215_",
    "_22223_",
    "_22238_",
    "_22242_",
    "_22321_",
    "_22323_",
    "_22324_",
    "_22325_",
    "_22326_",
    "_22327_",
    "_22328_",
    "_22331_",
    "_22334_",
    "_22335_",
    "_22336_",
    "_22337_",
    "_22375_",
    "_22398_",
    "_22399_",
    "_22400_",
    "_22401_",
    "_22402_",
    "_22403_",
    "_22404_",
    "_22405_",
    "_22408_",
    "_22409_",
    "_22410_",
    "_22411_",
    "_22412_",
    "_22413_",
    "_22414_",
    "_22417_",
    "_22420_",
    "_22421_",
    "_22422_",
    "_22423_",
    "_22762_",
    "_22763_",
    "_22764_",
    "_22765_",
    "_22766_",
    "_22767_",
    "_22768_",
    "_22769_",
    "_22770_",
    "_22771_",
    "_22885_",
    "_22888_",
    "_22889_",
    "_22890_",
    "_23650_",
    "_23651_",
    "_23662_",
    "_23663_",
    "_24131_",
    "_33525_",
    "_33526_",
    "_33527_",
    "_33528_",
    "_33531_",
    "_33532_",
    "_33533_",
    "_33534_",
    "_33535_",
    "_33536_",
    "_33537_",
    "_33538_",
    "_33539_",
    "_33540_",
    "_33541_",
    "_33542_",
    "_33543_",
    "_33544_",
    "_33545_",
    "_33546_",
    "_33547_",
    "_33548_",
    "_33811_",
    "_33812_",
    "_33813_",
    "_33814_",
    "_33815_",
    "_33816_",
    "_33817_",
    "_33818_",
    "_33819_",
    "_33820_",
    "_33821_",
    "_33822_",
    "_33823_",
    "_33824_",
    "_33825_",
    "_33826_",
    "_33831_",
    "_33833_",
    "_33834_",
    "_33835_",
    "_33836_",
    "_33837_",
    "_33839_",
    "_33842_",
    "_33843_",
    "_33844_",
    "_33845_",
    "_33846_",
    "_33848_",
    "_33849_",
    "_33850_",
    "_33851_",
    "_33852_",
    "_33853_",
    "_33854_",
    "_33855_",
    "_33856_",
    "_33858_",
    "_33859_",
    "_33862_",
    "_33863_",
    "_33864_",
    "_33866_",
    "_33868_",
    "_33869_",
    "_33870_",
    "_33871_",
    "_33872_",
    "_33878_",
    "_33879_",
    "_33881_",
    "_33882_",
    "_33884_",
    "_33885_",
    "_33887_",
    "_33888_",
    "_33889_",
    "_33891_",
    "_33892_",
    "_33893_",
    "_33898_",
    "_33899_",
    "_33900_",
    "_33901_",
    "_33903_",
    "_33904_",
    "_33905_",
    "_33907_",
    "_33908_",
    "_33909_",
    "_33913_",
    "_33914_",
    "_33915_",
    "_33916_",
    "_33918_",
    "_33919_",
    "_33920_",
    "_33921_",
    "_33922_",
    "_33923_",
    "_33925_",
    "_33926_",
    "_33927_",
    "_33928_",
    "_33929_",
    "_33930_",
    "_33931_",
    "_33932_",
    "_33934_",
    "_33936_",
    "_33937_",
    "_33938_",
    "_33939_",
    "_33940_",
    "_33941_",
    "_33942_",
    "_33943_",
    "_33946_",
    "_33947_",
    "_33949_",
    "_33950_",
    "_33951_",
    "_33952_",
    "_33953_",
    "_33954_",
    "_33955_",
    "_33956_",
    "_33960_",
    "_33961_",
    "_33963_",
    "_33964_",
    "_33965_",
    "_33966_",
    "_33967_",
    "_33968_",
    "_33969_",
    "_33970_",
    "_33973_",
    "_33974_",
    "_33975_",
    "_33976_",
    "_33978_",
    "_33979_",
    "_33980_",
    "_33981_",
    "_33985_",
    "_33986_",
    "_33987_",
    "_33988_",
    "_33989_",
    "_33991_",
    "_33992_",
    "_33993_",
    "_33994_",
    "_33995_",
    "_33996_",
    "_33997_",
    "_33998_",
    "_34002_",
    "_34003_",
    "_34005_",
    "_34006_",
    "_34007_",
    "_34008_",
    "_34009_",
    "_34010_",
    "_34011_",
    "_34012_",
    "_34014_",
    "_34015_",
    "_34019_",
    "_34021_",
    "_34022_",
    "_34023_",
    "_34024_",
    "_34025_",
    "_34026_",
    "_34028_",
    "_34029_",
    "_34030_",
    "_34032_",
    "_34033_",
    "_34034_",
    "_34035_",
    "_34036_",
    "_34037_",
    "_34038_",
    "_34039_",
    "_34040_",
    "_34041_",
    "_34042_",
    "_34043_",
    "_34044_",
    "_34045_",
    "_34046_",
    "_34047_",
    "_34048_",
    "_34049_",
    "_34050_",
    "_34051_",
    "_34052_",
    "_34053_",
    "_34055_",
    "_34056_",
    "_34057_",
    "_34058_",
    "_34059_",
    "_34060_",
    "_34061_",
    "_34062_",
    "_34063_",
    "_34064_",
    "_34065_",
    "_34066_",
    "_34067_",
    "_34070_",
    "_34071_",
    "_34072_",
    "_34073_",
    "_34074_",
    "_34075_",
    "_34076_",
    "_34077_",
    "_34078_",
    "_34079_",
    "_34080_",
    "_34081_",
    "_34082_",
    "_34083_",
    "_34084_",
    "_34085_",
    "_34086_",
    "_34087_",
    "_34089_",
    "_34090_",
    "_34091_",
    "_34092_",
    "_34093_",
    "_34094_",
    "_34095_",
    "_34096_",
    "_34097_",
    "_34098_",
    "_34099_",
    "_34100_",
    "_34101_",
    "_34102_",
    "_34103_",
    "_34104_",
    "_34105_",
    "_34106_",
    "_34107_",
    "_34108_",
    "_34109_",
    "_34110_",
    "_34111_",
    "_34112_",
    "_34113_",
    "_34114_",
    "_34115_",
    "_34116_",
    "_34117_",
    "_34118_",
    "_34119_",
    "_34120_",
    "_34121_",
    "_34122_",
    "_34123_",
    "_34124_",
    "_34125_",
    "_34128_",
    "_34129_",
    "_34130_",
    "_34131_",
    "_34132_",
    "_34133_",
    "_34134_",
    "_34135_",
    "_34136_",
    "_34137_",
    "_34138_",
    "_34139_",
    "_34140_",
    "_34141_",
    "_34142_",
    "_34143_",
    "_34144_",
    "_34145_",
    "_34146_",
    "_34147_",
    "_34148_",
    "_34149_",
    "_34150_",
    "_34151_",
    "_34152_",
    "_34153_",
    "_34154_",
    "_34155_",
    "_34156_",
    "_34157_",
    "_34158_",
    "_34159_",
    "_34160_",
    "_34161_",
    "_34162_",
    "_34163_",
    "_34164_",
    "_34165_",
    "_34166_",
    "_34167_",
    "_34168_",
    "_34169_",
    "_34170_",
    "_34171_",
    "_34172_",
    "_34173_",
    "_34174_",
    "_34175_",
    "_34176_",
    "_34177_",
    "_34178_",
    "_34179_",
    "_34180_",
    "_34181_",
    "_34184_",
    "_34185_",
    "_34186_",
    "_34189_",
    "_34190_",
    "_34191_",
    "_34192_",
    "_34193_",
    "_34194_",
    "_34195_",
    "_34196_",
    "_34197_",
    "_34198_",
    "_35256_",
    "_35257_",
    "_35258_",
    "_35259_",
    "_35260_",
    "_35261_",
    "_35262_",
    "_35263_",
    "_35264_",
    "_35265_",
    "_35266_",
    "_35797_",
    "_35799_",
    "_35800_",
    "_35801_",
    "_35803_",
    "_35805_",
    "_35814_",
    "_35815_",
    "_35816_",
    "_35817_",
    "_35818_",
    "_35821_",
    "_35828_",
    "_35829_",
    "_35830_",
    "_35831_",
    "_35833_",
    "_35834_",
    "_35835_",
    "_35836_",
    "_35858_",
    "_35859_",
    "_35862_",
    "_35863_",
    "_35864_",
    "_35865_",
    "_35866_",
    "_35867_",
    "_35868_",
    "_35869_",
    "_35870_",
    "_35871_",
    "_35872_",
    "_35873_",
    "_35874_",
    "_35876_",
    "_35877_",
    "_35879_",
    "_35881_",
    "_35882_",
    "_35884_",
    "_35885_",
    "_35886_",
    "_35887_",
    "_35888_",
    "_35889_",
    "_35890_",
    "_35891_",
    "_35894_",
    "_35895_",
    "_35896_",
    "_35897_",
    "_35899_",
    "_35900_",
    "_35901_",
    "_35902_",
    "_35903_",
    "_35904_",
    "_35906_",
    "_35908_",
    "_35909_",
    "_35910_",
    "_35911_",
    "_35912_",
    "_35913_",
    "_35914_",
    "_35915_",
    "_35916_",
    "_35917_",
    "_35921_",
    "_35922_",
    "_35923_",
    "_35924_",
    "_35925_",
    "_35926_",
    "_35927_",
    "_35938_",
    "_35939_",
    "_35940_",
    "_35943_",
    "_35944_",
    "_35945_",
    "_35946_",
    "_35947_",
    "_35948_",
    "_35949_",
    "_35950_",
    "_35952_",
    "_35953_",
    "_35954_",
    "_35955_",
    "_35956_",
    "_35957_",
    "_35958_",
    "_35959_",
    "_35960_",
    "_35961_",
    "_35962_",
    "_35963_",
    "_35964_",
    "_35965_",
    "_35966_",
    "_35967_",
    "_35968_",
    "_35969_",
    "_35970_",
    "_35971_",
    "_35972_",
    "_35973_",
    "_35974_",
    "_35975_",
    "_35976_",
    "_35977_",
    "_35978_",
    "_35979_",
    "_35980_",
    "_35982_",
    "_35983_",
    "_35984_",
    "_35985_",
    "_35986_",
    "_35987_",
    "_35988_",
    "_35989_",
    "_35990_",
    "_35991_",
    "_35999_",
    "_36000_",
    "_36001_",
    "_36002_",
    "_36003_",
    "_36004_",
    "_36005_",
    "_36006_",
    "_36007_",
    "_36008_",
    "_36009_",
    "_36010_",
    "_36011_",
    "_36012_",
    "_36013_",
    "_36014_",
    "_36015_",
    "_36016_",
    "_36017_",
    "_36018_",
    "_36019_",
    "_36020_",
    "_36021_",
    "_36022_",
    "_36023_",
    "_36024_",
    "_36025_",
    "_36026_",
    "_36027_",
    "_36028_",
    "_36029_",
    "_36031_",
    "_36032_",
    "_36033_",
    "_36034_",
    "_36035_",
    "_36036_",
    "_36037_",
    "_36038_",
    "_36039_",
    "_36042_",
    "_36043_",
    "_36046_",
    "_36047_",
    "_36048_",
    "_36049_",
    "_36050_",
    "_36051_",
    "_36052_",
    "_36053_",
    "_36054_",
    "_36055_",
    "_36056_",
    "_36060_",
    "_36061_",
    "_36062_",
    "_36063_",
    "_36064_",
    "_36065_",
    "_36066_",
    "_36067_",
    "_36140_",
    "_36141_",
    "_36142_",
    "_36143_",
    "_36144_",
    "_36145_",
    "_36146_",
    "_36147_",
    "_36148_",
    "_36149_",
    "_36150_",
    "_36151_",
    "_36152_",
    "_36153_",
    "_36154_",
    "_36155_",
    "_36156_",
    "_36157_",
    "_36158_",
    "_36159_",
    "_36160_",
    "_36161_",
    "_36162_",
    "_36163_",
    "_36164_",
    "_36165_",
    "_36166_",
    "_36167_",
    "_36168_",
    "_36169_",
    "_36170_",
    "_36171_",
    "_36172_",
    "_36173_",
    "_36174_",
    "_36175_",
    "_36176_",
    "_36177_",
    "_36178_",
    "_36179_",
    "_36180_",
    "_36181_",
    "_36182_",
    "_36183_",
    "_36184_",
    "_36185_",
    "_36186_",
    "_36187_",
    "_36188_",
    "_36189_",
    "_36190_",
    "_36191_",
    "_36192_",
    "_36193_",
    "_36194_",
    "_36195_",
    "_36196_",
    "_36197_",
    "_36198_",
    "_36199_",
    "_36200_",
    "_36201_",
    "_36202_",
    "_36203_",
    "_36204_",
    "_36205_",
    "_36206_",
    "_36212_",
    "_36213_",
    "_36214_",
    "_36215_",
    "_36216_",
    "_36217_",
    "_36218_",
    "_36219_",
    "_36220_",
    "_36221_",
    "_36222_",
    "_36223_",
    "_36224_",
    "_36225_",
    "_36226_",
    "_36227_",
    "_36228_",
    "_36229_",
    "_36230_",
    "_36231_",
    "_36232_",
    "_36233_",
    "_36234_",
    "_36235_",
    "_36236_",
    "_36237_",
    "_36238_",
    "_36239_",
    "_36240_",
    "_36241_",
    "_36242_",
    "_36243_",
    "_36244_",
    "_36245_",
    "_36246_",
    "_36247_",
    "_36248_",
    "_36249_",
    "_36250_",
    "_36251_",
    "_36252_",
    "_36253_",
    "_36254_",
    "_36255_",
    "_36256_",
    "_36257_",
    "_36258_",
    "_36259_",
    "_36260_",
    "_36261_",
    "_36262_",
    "_36263_",
    "_36264_",
    "_36265_",
    "_36266_",
    "_36267_",
    "_36269_",
    "_36270_",
    "_36271_",
    "_36272_",
    "_36273_",
    "_36274_",
    "_36275_",
    "_36276_",
    "_36277_",
    "_36278_",
    "_36279_",
    "_36280_",
    "_36281_",
    "_36282_",
    "_36283_",
    "_36284_",
    "_36285_",
    "_36286_",
    "_36287_",
    "_36288_",
    "_36289_",
    "_36290_",
    "_36291_",
    "_36292_",
    "_36293_",
    "_36294_",
    "_36295_",
    "_36296_",
    "_36297_",
    "_36298_",
    "_36299_",
    "_36302_",
    "_36303_",
    "_36304_",
    "_36305_",
    "_36306_",
    "_36307_",
    "_36308_",
    "_36309_",
    "_36310_",
    "_36311_",
    "_36312_",
    "_36313_",
    "_36314_",
    "_36315_",
    "_36316_",
    "_36317_",
    "_36540_",
    "_36606_",
    "_36959_",
    "_36961_",
    "_37022_",
    "_37036_",
    "_37263_",
    "_37264_",
    "_37265_",
    "_37266_",
    "_37267_",
    "_37268_",
    "_37269_",
    "_37270_",
    "_37271_",
    "_37272_",
    "_37273_",
    "_37274_",
    "_37276_",
    "_37277_",
    "_37278_",
    "_37279_",
    "_37280_",
    "_37281_",
    "_37282_",
    "_37283_",
    "_37284_",
    "_37286_",
    "_37287_",
    "_37288_",
    "_37289_",
    "_37290_",
    "_37291_",
    "_37292_",
    "_37293_",
    "_37294_",
    "_37295_",
    "_37296_",
    "_37297_",
    "_37298_",
    "_37299_",
    "_37300_",
    "_37302_",
    "_37303_",
    "_37304_",
    "_37305_",
    "_37306_",
    "_37307_",
    "_37309_",
    "_37310_",
    "_37311_",
    "_37312_",
    "_37313_",
    "_37314_",
    "_37315_",
    "_37316_",
    "_37325_",
    "_37327_",
    "_37328_",
    "_37329_",
    "_37330_",
    "_37331_",
    "_37332_",
    "_37333_",
    "_37334_",
    "_37335_",
    "_37336_",
    "_37337_",
    "_37338_",
    "_37339_",
    "_37340_",
    "_37341_",
    "_37342_",
    "_37343_",
    "_37344_",
    "_37345_",
    "_37346_",
    "_37348_",
    "_37349_",
    "_37350_",
    "_37351_",
    "_37352_",
    "_37353_",
    "_37354_",
    "_37355_",
    "_37356_",
    "_37357_",
    "_37358_",
    "_37359_",
    "_37360_",
    "_37361_",
    "_37362_",
    "_37363_",
    "_37364_",
    "_37365_",
    "_37366_",
    "_37367_",
    "_37368_",
    "_37369_",
    "_37370_",
    "_37371_",
    "_37372_",
    "_37381_",
    "_37382_",
    "_37383_",
    "_37384_",
    "_37385_",
    "_37386_",
    "_37387_",
    "_37388_",
    "_37389_",
    "_37390_",
    "_37391_",
    "_37392_",
    "_37393_",
    "_37394_",
    "_37395_",
    "_37396_",
    "_37397_",
    "_37398_",
    "_37399_",
    "_37400_",
    "_37401_",
    "_37402_",
    "_37403_",
    "_37404_",
    "_37405_",
    "_37406_",
    "_37407_",
    "_37408_",
    "_37409_",
    "_37410_",
    "_37411_",
    "_37412_",
    "_37413_",
    "_37414_",
    "_37415_",
    "_37416_",
    "_37417_",
    "_37418_",
    "_37419_",
    "_37420_",
    "_37421_",
    "_37422_",
    "_37423_",
    "_37424_",
    "_37425_",
    "_37426_",
    "_37427_",
    "_37428_",
    "_37438_",
    "_37439_",
    "_37440_",
    "_37441_",
    "_37442_",
    "_37443_",
    "_37444_",
    "_37445_",
    "_37446_",
    "_37447_",
    "_37448_",
    "_37449_",
    "_37450_",
    "_37451_",
    "_37452_",
    "_37453_",
    "_37454_",
    "_37455_",
    "_37456_",
    "_37457_",
    "_37458_",
    "_37459_",
    "_37460_",
    "_37461_",
    "_37462_",
    "_37463_",
    "_37464_",
    "_37465_",
    "_37466_",
    "_37467_",
    "_37468_",
    "_37469_",
    "_37470_",
    "_37471_",
    "_37472_",
    "_37473_",
    "_37474_",
    "_37475_",
    "_37476_",
    "_37477_",
    "_37478_",
    "_37479_",
    "_37480_",
    "_37481_",
    "_37482_",
    "clockgate$_625",
    "clockgate$_627",
    "clockgate$_632",
    "clockgate$_639",
    "clockgate$_646",
    "eco_*",
    "fanout4376",
    "fanout4382",
    "fanout4383",
    "fanout4386",
    "fanout4486",
    "fanout4489",
    "rebuffer1123",
    "rebuffer1124",
    "rebuffer129_4495",
    "rebuffer143",
    "rebuffer1605",
    "rebuffer1606",
    "rebuffer1607",
    "rebuffer1608",
    "rebuffer1609",
    "rebuffer1610",
    "rebuffer1612",
    "rebuffer1683",
    "rebuffer1684",
    "rebuffer1691",
    "rebuffer1694",
    "rebuffer1721",
    "rebuffer1722",
    "rebuffer1723",
    "rebuffer1724",
    "rebuffer1743",
    "rebuffer1744",
    "rebuffer1745",
    "rebuffer1756",
    "rebuffer1757",
    "rebuffer1758",
    "rebuffer1759",
    "rebuffer1760",
    "rebuffer1763",
    "rebuffer1765",
    "rebuffer1769",
    "rebuffer1771",
    "rebuffer1790",
    "rebuffer1797",
    "rebuffer1799",
    "rebuffer1801",
    "rebuffer1802",
    "rebuffer1853",
    "rebuffer1922",
    "rebuffer1924",
    "rebuffer1926",
    "rebuffer1964",
    "rebuffer1974",
    "rebuffer1975",
    "rebuffer1994",
    "rebuffer1998",
    "rebuffer1999",
    "rebuffer2003",
    "rebuffer2046",
    "rebuffer2056",
    "rebuffer2057",
    "rebuffer2071",
    "rebuffer2072",
    "rebuffer2176",
    "rebuffer2181",
    "rebuffer2204",
    "rebuffer2208",
    "rebuffer2209",
    "rebuffer2210",
    "rebuffer2211",
    "rebuffer2212",
    "rebuffer2213",
    "rebuffer2219",
    "rebuffer2220",
    "rebuffer2227",
    "rebuffer2228",
    "rebuffer2984",
    "rebuffer3079",
    "rebuffer3109",
    "rebuffer3132",
    "rebuffer3337",
    "rebuffer3341",
    "rebuffer3352",
    "rebuffer3386",
    "rebuffer3393",
    "rebuffer3394",
    "rebuffer3457",
    "rebuffer3557",
    "rebuffer3565",
    "rebuffer3566",
    "rebuffer3568",
    "rebuffer3569",
    "rebuffer3572",
    "rebuffer3575",
    "rebuffer3582",
    "rebuffer3584",
    "rebuffer3585",
    "rebuffer3588",
    "rebuffer5048",
    "rebuffer5049",
    "rebuffer5050",
    "rebuffer5051",
    "rebuffer5055",
    "rebuffer5056",
    "rebuffer5057",
    "rebuffer5058",
    "rebuffer5075",
    "rebuffer5084",
    "rebuffer5085",
    "rebuffer5086",
    "rebuffer5087",
    "rebuffer5088",
    "rebuffer5090",
    "rebuffer5091",
    "rebuffer5112",
    "rebuffer5312",
    "rebuffer5313",
    "rebuffer5315",
    "remap5409",
    "remap5459",
    "remap5460",
    "remap5475",
    "remap5476",
    "remap5478",
    "remap5479",
    "u_sets.g_state[13].run_q[10]$_DFFE_PN0P_",
    "u_sets.g_state[13].run_q[11]$_DFFE_PN0P_",
    "u_sets.g_state[13].run_q[12]$_DFFE_PN0P_",
    "u_sets.g_state[13].run_q[13]$_DFFE_PN0P_",
    "u_sets.g_state[13].run_q[14]$_DFFE_PN0P_",
    "u_sets.g_state[13].run_q[20]$_DFFE_PN0P_",
    "u_sets.g_state[13].run_q[21]$_DFFE_PN0P_",
    "u_sets.g_state[13].run_q[22]$_DFFE_PN0P_",
    "u_sets.g_state[13].run_q[23]$_DFFE_PN0P_",
    "u_sets.g_state[13].run_q[24]$_DFFE_PN0P_",
    "u_sets.g_state[14].run_q[10]$_DFFE_PN0P_",
    "u_sets.g_state[14].run_q[11]$_DFFE_PN0P_",
    "u_sets.g_state[14].run_q[12]$_DFFE_PN0P_",
    "u_sets.g_state[14].run_q[13]$_DFFE_PN0P_",
    "u_sets.g_state[14].run_q[14]$_DFFE_PN0P_",
    "u_sets.g_state[15].run_q[10]$_DFFE_PN0P_",
    "u_sets.g_state[15].run_q[11]$_DFFE_PN0P_",
    "u_sets.g_state[15].run_q[12]$_DFFE_PN0P_",
    "u_sets.g_state[15].run_q[13]$_DFFE_PN0P_",
    "u_sets.g_state[15].run_q[14]$_DFFE_PN0P_",
    "u_sets.g_state[16].run_q[10]$_DFFE_PN0P_",
    "u_sets.g_state[16].run_q[11]$_DFFE_PN0P_",
    "u_sets.g_state[16].run_q[12]$_DFFE_PN0P_",
    "u_sets.g_state[16].run_q[13]$_DFFE_PN0P_",
    "u_sets.g_state[16].run_q[14]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[0]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[10]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[11]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[12]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[13]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[14]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[15]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[16]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[17]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[18]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[19]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[1]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[20]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[21]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[22]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[23]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[24]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[25]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[26]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[27]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[28]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[29]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[2]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[3]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[4]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[5]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[6]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[7]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[8]$_DFFE_PN0P_",
    "u_sets.run_epoch_q[9]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[0]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[10]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[11]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[12]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[13]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[14]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[15]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[16]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[17]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[18]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[19]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[1]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[20]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[21]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[22]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[23]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[24]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[25]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[26]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[27]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[28]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[29]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[2]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[3]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[4]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[5]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[6]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[7]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[8]$_DFFE_PN0P_",
    "u_sets.shadow_epoch_q[9]$_DFFE_PN0P_",
    "u_slot_ctrl.epoch_issued$_DFFE_PN0P_",
    "u_slot_ctrl.epoch_read_dropped$_DFFE_PN0P_",
    "u_slot_ctrl.old_written[19]$_DFFE_PN0P_",
    "u_slot_ctrl.run_written[19]$_DFFE_PN0P_",
    "u_slot_ctrl.turn_written[19]$_DFFE_PN0P_"
]
start = "build/trk_group/10_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the P-code ECO of release 1.2"

# The ECO's own targets: no cell of the start moves, and the cells added and
# removed stay within twice the plan's estimate (Harebell-TRK plan, P-code ECO
# of release 1.2, Size): about 2,600 added and 1,100 removed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 5200

[[goal]]
figure = "cells_removed"
max = 2200
