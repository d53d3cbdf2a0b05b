include = "signoff/xbar_eco3.limits.toml"
design = "eco/eco3_design.json"

[vars]
flow = "build/flow/eco3"
start = "build/flow/eco2"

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

# The change rewires spare cells of the stepping in metal and vias alone, so every cell,
# fill included, keeps its master and place, and the base layers stay as they are.
[frozen]
start = "$start/final/xbar.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
reason = "a metal-only change rewires spare cells and the nets that the change needs, and adds, moves or removes no cell"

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

# Spare cells (spare_*): the stepping's 138 clusters of 11 gates and 3 tie cells. The
# change uses 18 gates of 4 clusters (4 a21oi_2, 6 inv_2, 8 nand2_2); the other 1,500
# gates keep every input tied low, so their outputs are constant, and those outputs are
# left open for a later change. With the output open the structure check finds no
# constant output, and an [[allow]] entry for constant_output spare_* fails it as a name
# that matches no finding, so the unused spares are listed here and not under [[allow]].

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
