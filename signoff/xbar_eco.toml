include = "signoff/xbar.limits.toml"
design = "eco/design.json"

[vars]
flow = "build/flow/eco"
base = "build/flow/base"

[files]
synth = "$base/synth/xbar.v"
def = "$flow/final/xbar.def"
gds = "$flow/final/xbar.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_func.sdc"]
vars = { CLOCK_PERIOD = "9.615" }

[[mode]]
name = "shift"
sdc = ["constraints/xbar_shift.sdc"]

# The ECO keeps the base revision's logic, ports, clock tree, pins, pin order and outline
# against the base DEF; its round adds, resizes and moves cells (2,121 of 80,311 on the
# layout of release 1.6), so the netlist and placement are not kept.
# eco/frozen_layout.py also holds the macros and the grid against the base DEF.
[frozen]
start = "$base/final/xbar.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "after netlist freeze only cells may be resized, added or moved, and clock buffers resized"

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

# The kit's extra DRC rules run on one core for over an hour at this size; a release of
# more than 10,000 cells leaves them out as well, so every run does
[decks]
extra_rules = false
