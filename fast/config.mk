# Fast speed grade settings
# Read after the settings of release 1.0, whose values hold where this file sets none:
# the grade keeps release 1.0's outline, pin sides and order, macro places and grid.
# The derivation of each value is in the specification, section "Fast speed grade".

# Clock
# The grade is closed at 125 MHz from synthesis on: the functional constraints,
# synthesis, every repair and the tree use this period, and the constraints take 3% of
# it as setup uncertainty (0.24 ns).
CLOCK_PERIOD = 8.0
FLOW_CLOCK_PERIOD = $(CLOCK_PERIOD)
UNCERTAINTY_FROM_PERIOD = 1

# Setup margin
# Repairs aim 0.1 ns past the constraints at every stage. The sign-off timer read setup
# up to 0.06 ns worse than the flow's own extracted timing in release 1.0 (base-r9), and
# the grade has no slack to spare.
SETUP_MARGIN = 0.1

# Label table clock offset
# The table's clock pin moves one buffer up the tree and its data registers hang on a
# delayed leaf of that net, with the fewest delay cells that close the read.
TABLE_CLOCK_LEVELS = 1

# Timing ECO round
# The routed database goes through one timing ECO round, which repairs what misses or
# comes within the setup margin on the extracted wires, before the final stage. The
# clock report and the utilization check read the round's database.
FINAL_FROM = route-eco
CLOCK_STAGE = route_eco
UTILIZATION_STAGE = route_eco

# Names of the grade's pictures and sign-off configuration
LAYOUT_NAME = xbar_fast
SIGNOFF_NAME = xbar_fast

export CLOCK_PERIOD FLOW_CLOCK_PERIOD UNCERTAINTY_FROM_PERIOD
