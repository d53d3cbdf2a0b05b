# Read the start database of a change with its constraints, corners and wire models
# Sourced at the top level of a change script.

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
source flow/scripts/read_corners.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/scripts/report_corners.tcl
source flow/scripts/extract_corners.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
