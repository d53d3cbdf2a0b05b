include = "signoff/xbar.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/synth/xbar.v"
def = "build/flow/base/final/xbar.def"
gds = "build/flow/base/final/xbar.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"
