# Flow settings

# Design
DESIGN ?= xbar
SLOTS ?= 32
# A cell buffer holds 16 words a slot, so more than 32 slots take the 1024-word macro.
BUFFER_MACRO = RM_IHPSG13_2P_$(if $(filter-out 32,$(SLOTS)),1024,512)x32_c2_bm_bist
TABLE_MACRO = RM_IHPSG13_1P_1024x32_c2_bm_bist
MACROS = $(BUFFER_MACRO) $(TABLE_MACRO)
FUNC_SDC = constraints/xbar_func.sdc
SHIFT_SDC = constraints/xbar_shift.sdc

# Synthesis
SYNTH_PARAMETERS = SLOTS=$(SLOTS)

# Floorplan
# Cells with scan flip-flops and macros fill this share of the core.
CORE_UTILIZATION = 48
CORE_ASPECT = 1.3
CORE_MARGIN = 10
# Frozen outline: 4,507 sites by 745 rows, from the netlist of the first full pass at the
# two settings above
CORE_WIDTH = 2163.36
CORE_HEIGHT = 2816.10
# Goal of the specification's limits, held by the target check
DIE_AREA_MAX = 6200000
BUFFER_CHANNEL = 130
# Space between two pairs of cell buffers: twice the rows' halo, so that no row is left
# between them, and well over the kit's n-well and Metal2 spacing (0.62 and 0.21 um)
BUFFER_PAIR_GAP = 8
BUFFER_HALO = 4
TABLE_PLACE = west
TABLE_WEST_GAP = 160
TABLE_CENTRE = 0.5
TABLE_HALO = 10
CHANNEL_DENSITY = 50
PIN_LAYER_EDGE = Metal3
PIN_LAYER_SOUTH = Metal2
SOUTH_PIN_START = 20
SOUTH_PIN_PITCH = 8
ROUTING_LAYERS = Metal2-Metal5

# Power grid
RAIL_WIDTH = 0.44
STRAP_M5_WIDTH = 2.0
STRAP_M5_PITCH = 20
STRAP_TM1_WIDTH = 3.0
STRAP_TM1_PITCH = 60

# Placement
PLACE_DENSITY = 0.60
# Timing-driven placement keeps no buffers. In run base-r7 it put in 14,600 at an
# overflow of 0.3, before the cells had spread, most of them on scan_en and on one tie
# net of 16,793 reset pins. The repair after placement now gives those pins tie cells,
# and the scan stitching builds the scan_en tree.
PLACE_KEEP_RESIZE = 0
SETUP_MARGIN = 0.0
# Share of a region north of the label table that the scheduler's cells fill; 0 leaves
# them free (place stage).
SCHEDULER_GROUP_UTILIZATION = 0

# Clock tree
# The skew bound keeps the tree builder from spending skew on timing.
CLOCK_ROOT_BUFFER = sg13g2_buf_16
CLOCK_BUFFERS = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
CLOCK_CLUSTER_SIZE = 8
CLOCK_MAX_SKEW = 0.2
CLOCK_TRUNK_LAYERS = Metal4-Metal5
CLOCK_TRUNK_STEP = 1300
CLOCK_WEST_COLUMN = 200
CLOCK_GATE = sg13g2_slgcp_1
# Label table clock offset (clock tree stage)
# The table's clock pin moves this many buffers up the tree and its data registers hang
# on a delayed leaf below the same net; 0 keeps the tree as built. Only the fast speed
# grade sets it (specification, section "Fast speed grade").
TABLE_CLOCK_LEVELS = 0
TABLE_LEAF_BUFFER = sg13g2_buf_4
TABLE_DELAY_CELL = sg13g2_buf_2
TABLE_READ_MARGIN = 0.1
TABLE_DELAY_MAX = 6
# Hold repair aims past the constraints' own hold uncertainty, and further into the
# SRAMs, whose hold read up to 0.4 ns better on placed wires than once routed.
HOLD_UNCERTAINTY = 0.05
HOLD_MARGIN = 0.1
SRAM_HOLD_MARGIN = 0.25

# Routing
# Global routing holds back this share of each layer's tracks. With the shares of 0.65,
# 0.5 and 0.15 that are usual for this kit, about a hundred gcell edges in the crossbar
# column ended over the adjusted capacity. These leave a few, and detailed routing still
# ends clean within a minute.
ROUTE_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.35 Metal4 0.1 Metal5 0.1
# Metal1 kept clear around each macro, for the kit's M1.e spacing
MACRO_METAL1_BAND = 0.5
ANTENNA_DIODE = sg13g2_antennanp
ANTENNA_MARGIN = 10
FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The extraction rules are nominal. The kit's other rule sets lie 12% above and below.
RC_SCALE_SLOW = 1.12
RC_SCALE_FAST = 0.88

export DESIGN SLOTS SYNTH_PARAMETERS BUFFER_MACRO TABLE_MACRO MACROS FUNC_SDC SHIFT_SDC
export CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN BUFFER_CHANNEL BUFFER_PAIR_GAP BUFFER_HALO TABLE_PLACE TABLE_WEST_GAP TABLE_CENTRE TABLE_HALO
export CHANNEL_DENSITY PIN_LAYER_EDGE PIN_LAYER_SOUTH SOUTH_PIN_START SOUTH_PIN_PITCH ROUTING_LAYERS
export RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_TM1_WIDTH STRAP_TM1_PITCH
export PLACE_DENSITY PLACE_KEEP_RESIZE SETUP_MARGIN SCHEDULER_GROUP_UTILIZATION
export CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_CLUSTER_SIZE CLOCK_MAX_SKEW CLOCK_TRUNK_LAYERS CLOCK_TRUNK_STEP
export CLOCK_WEST_COLUMN CLOCK_GATE HOLD_UNCERTAINTY HOLD_MARGIN SRAM_HOLD_MARGIN
export TABLE_CLOCK_LEVELS TABLE_LEAF_BUFFER TABLE_DELAY_CELL TABLE_READ_MARGIN TABLE_DELAY_MAX
export ROUTE_LAYER_ADJUSTMENTS MACRO_METAL1_BAND ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS RC_SCALE_SLOW RC_SCALE_FAST

# Settings that each stage depends on
FLOORPLAN_SETTINGS = DESIGN MACROS CORE_UTILIZATION CORE_ASPECT CORE_WIDTH CORE_HEIGHT CORE_MARGIN BUFFER_CHANNEL BUFFER_PAIR_GAP BUFFER_HALO \
	TABLE_PLACE TABLE_WEST_GAP TABLE_CENTRE TABLE_HALO CHANNEL_DENSITY PIN_LAYER_EDGE PIN_LAYER_SOUTH SOUTH_PIN_START \
	SOUTH_PIN_PITCH ROUTING_LAYERS RAIL_WIDTH STRAP_M5_WIDTH STRAP_M5_PITCH STRAP_TM1_WIDTH STRAP_TM1_PITCH
PLACE_SETTINGS = DESIGN MACROS ROUTING_LAYERS PLACE_DENSITY PLACE_KEEP_RESIZE SETUP_MARGIN SCHEDULER_GROUP_UTILIZATION TABLE_MACRO TABLE_HALO BUFFER_MACRO
CTS_SETTINGS = DESIGN MACROS ROUTING_LAYERS SETUP_MARGIN CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_CLUSTER_SIZE \
	CLOCK_MAX_SKEW CLOCK_TRUNK_LAYERS CLOCK_TRUNK_STEP CLOCK_WEST_COLUMN CLOCK_GATE HOLD_UNCERTAINTY \
	HOLD_MARGIN SRAM_HOLD_MARGIN TABLE_MACRO TABLE_CLOCK_LEVELS TABLE_LEAF_BUFFER TABLE_DELAY_CELL \
	TABLE_READ_MARGIN TABLE_DELAY_MAX
ROUTE_SETTINGS = DESIGN MACROS ROUTING_LAYERS CLOCK_TRUNK_LAYERS SETUP_MARGIN HOLD_UNCERTAINTY HOLD_MARGIN \
	SRAM_HOLD_MARGIN ROUTE_LAYER_ADJUSTMENTS MACRO_METAL1_BAND ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS RC_SCALE_SLOW RC_SCALE_FAST
FINAL_SETTINGS = DESIGN MACROS
VIEWS_SETTINGS = DESIGN MACROS RC_SCALE_SLOW RC_SCALE_FAST CLOCK_PERIOD
