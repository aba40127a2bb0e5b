include = "signoff/trk_group.limits.toml"
design = "designs/trk_group.json"

[files]
synth = "build/trk_group/synth.v"
def = "build/trk_group/6_place.def"

[[mode]]
name = "func"
sdc = ["constraints/trk_group/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_group/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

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

# scan ports carry no function here, but stay bounded
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
