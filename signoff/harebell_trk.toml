include = "signoff/harebell_trk.limits.toml"
name = "harebell_trk"
design = "designs/harebell_trk.json"

[files]
synth = "build/harebell_trk/synth.v"
def = "build/harebell_trk/4_place.def"

[[mode]]
name = "func"
sdc = ["constraints/harebell_trk/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harebell_trk/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "trk_group"
lef = "build/harebell_trk/abstract/trk_group.lef"
lib = { slow = "build/harebell_trk/abstract/trk_group_slow.lib", typical = "build/harebell_trk/abstract/trk_group_typ.lib", fast = "build/harebell_trk/abstract/trk_group_fast.lib" }

# Outside their own mode the ports keep the budgets of the interface beside them,
# so that no port is unconstrained in either mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [1.0, 11.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "meas_*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 4.2]
