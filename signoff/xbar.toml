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

# Clock, reset and test pins in functional mode: driven like every other port
[[timing.port]]
name = ["clk", "rst_n", "test_mode", "scan_en"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan pins in functional mode keep the shift mode's budgets
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20.0
