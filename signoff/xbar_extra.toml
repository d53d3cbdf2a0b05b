include = "signoff/xbar.limits.toml"
# Over an hour per part: the tools get eight times their usual time-out
patience = 8
design = "design.json"

[vars]
flow = "build/flow/base"

[files]
synth = "$flow/synth/xbar.v"
def = "$flow/final/xbar.def"
gds = "$flow/final/xbar.gds"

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

# Reset: asynchronous at the pin, released through the two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through u_reset_sync"

# In scan the tester drives reset through the test_mode bypass and holds it still
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizer so that the tester owns reset; rst_n is static during shift"

# Scan is stitched in the layout; the RTL has the ports with scan_out tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

[power]
workload = "test=workload"

# The kit's extra DRC rules, which the other configurations leave out. Each of their six
# parts runs on one core, for 20 minutes to over an hour at this size, so this
# configuration is run alone with --only drc and an --out of its own.
[decks]
extra_rules = true
