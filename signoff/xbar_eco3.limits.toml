# Downstream-XBAR limits, level xbar_eco3 (104 MHz stepping, metal-only change of its congestion handling)
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                    # ceiling of twice the 32,000 placed cells of the specification

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# Core clock, 104 MHz as in the stepping; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.289]

# Scan shift clock, 25 MHz, on the same port
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Ingress: data, marks and requests in at 40%, grants out at 45%
[[timing.port]]
name = ["ig*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Egress: data out and ready in at 50%
[[timing.port]]
name = ["eg*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan shift: every port that the tester times
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 45]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput: eight cells per 16-cycle cell time, sustained
[[goal]]
figure = "bench_cells_per_cell_time"
min = 8.0

# Outline: the outline of release 1.0, 1.3 tall to 1 wide at 48% starting utilization
# (die 2,183.52 x 2,838.78 um)
[[goal]]
figure = "die_area_um2"
max = 6200000
