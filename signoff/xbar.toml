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
