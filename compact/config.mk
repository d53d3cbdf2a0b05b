# Compact derivative settings
# Read after the settings of release 1.0, whose values hold where this file sets none.
# The derivation of each value is in the specification, section "Compact derivative".

# Clock
# The derivative is closed at 104 MHz from synthesis on: the functional constraints,
# synthesis, every repair and the tree use this period.
CLOCK_PERIOD = 9.615
FLOW_CLOCK_PERIOD = $(CLOCK_PERIOD)

# Outline
# 4,030 sites by 665 rows, 1.3 tall to 1 wide: the largest core whose die, with the
# margins of release 1.0, stays within the goal of 4,958,000 um2 (die 1,954.56 x 2,536.38 um,
# 4,957,507 um2). Cells with scan flip-flops and macros then fill 61% of the core.
CORE_UTILIZATION = 61.3
UTILIZATION_TARGET = 61.3
CORE_WIDTH = 1934.40
CORE_HEIGHT = 2513.70
DIE_AREA_MAX = 4958000

# Label table
# Against the south edge of the core with its pins facing north, centred between the
# ingress pins and the cell buffer column, so that the crossbar column keeps its whole
# width at mid-height. Chosen by the outline trials (run record "Compact derivative
# outline trials").
TABLE_PLACE = south
TABLE_CENTRE = 0.5

# Names of the derivative's pictures and sign-off configuration
LAYOUT_NAME = xbar_compact
SIGNOFF_NAME = xbar_compact

export CLOCK_PERIOD FLOW_CLOCK_PERIOD TABLE_PLACE TABLE_CENTRE
