include = "signoff/xbar_eco2.limits.toml"
design = "eco/eco2_design.json"

[vars]
flow = "build/flow/eco2"
start = "build/flow/eco"

# The reference of the equivalence check is the patched RTL's own synthesized netlist.
[files]
synth = "$flow/synth/xbar.v"
def = "$flow/final/xbar.def"
gds = "$flow/final/xbar.gds"

[[mode]]
name = "func"
sdc = ["constraints/xbar_func.sdc"]
vars = { CLOCK_PERIOD = "9.615" }

[[mode]]
name = "shift"
sdc = ["constraints/xbar_shift.sdc"]

# The change adds the clear logic to the ECO revision's routed database and may route
# the nets it touches again, so netlist and logic are not kept. Every start cell keeps its
# place, and the clock tree its cells, places and sinks.
[frozen]
start = "$start/final/xbar.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the routed database adds cells on free sites and rewires only the nets that the change needs"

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

# Spare cells (spare_*): 138 clusters of 11 gates and 3 tie cells. Every gate input is
# tied low, so every gate output is constant, and it is left open until a metal-only
# change uses the gate. With the output open the structure check finds no constant
# output, and an [[allow]] entry for constant_output spare_* fails it as a name that
# matches no finding, so the spares are listed here and not under [[allow]].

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
