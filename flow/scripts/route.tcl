# Routing

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
source flow/scripts/read_corners.tcl
source flow/scripts/repair_hold.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/scripts/report_corners.tcl
source flow/scripts/extract_corners.tcl
source flow/scripts/report_reset.tcl
source flow/scripts/global_route.tcl
set block [ord::get_db_block]
source flow/scripts/cell_log.tcl
log_cells start

# Keep Metal1 wires off the macro edges
# The SRAMs draw Metal1 up to their outline, and the kit's M1.e rule wants 0.22 um
# beside a Metal1 line with a parallel run over 1 um, a rule the router does not carry.
# A thin Metal1 obstruction around each macro keeps its wires far enough away; the
# macro pins are on Metal2, so their access is untouched.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set band [expr {int($::env(MACRO_METAL1_BAND) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    odb::dbObstruction_create $block $metal1 [expr {$x0 - $band}] [expr {$y0 - $band}] $x0 [expr {$y1 + $band}]
    odb::dbObstruction_create $block $metal1 $x1 [expr {$y0 - $band}] [expr {$x1 + $band}] [expr {$y1 + $band}]
    odb::dbObstruction_create $block $metal1 $x0 [expr {$y0 - $band}] $x1 $y0
    odb::dbObstruction_create $block $metal1 $x0 $y1 $x1 [expr {$y1 + $band}]
}

# Route globally
set crowded [route_globally $stage_dir]

# Repair timing on the global routes
# Wires along the routes time hold into the SRAMs far better than the placement did, so
# hold is repaired again here with the same margins as after the tree.
estimate_parasitics -global_routing
report_corners global_route $stage_dir

# Estimate power on the global routes
# The router prints the global wire length (GRT-0018).
report_global_route_power $stage_dir
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
log_cells repair_setup
repair_hold_with_sram_margin
log_cells repair_hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners repaired $stage_dir

# Repair antennas
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
log_cells antennas
check_placement -verbose

# Route in detail
detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] end] \
    -output_drc $stage_dir/route_drc.rpt -verbose 1
log_cells detailed_route

# Fill the rows
# Fill cells alone, because the decap cells break the kit's rule M1.b.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set grid_check_options {}
source flow/scripts/check_supplies.tcl

# Count antennas and router violations
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
detailed_route -check_only -output_drc $stage_dir/route_check.rpt -verbose 0
puts "route: antenna violations $antennas"
set stream [open $stage_dir/route_check.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
puts "route: router violations $markers"

# Write the checkpoint
# The database is written ahead of extraction, which drops the router's patches.
write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def

# Time the extracted wires
extract_corners $rules $stage_dir
report_corners route $stage_dir
set report [open $stage_dir/route.rpt a]
puts $report "adjusted_overflow_edges $crowded"
puts $report "antennas $antennas"
puts $report "router_violations $markers"

report_reset $report $stage_dir
close $report
source flow/scripts/report_groups.tcl
source flow/scripts/table_offset.tcl
report_groups route $stage_dir $stage_dir/route.rpt
report_table_offset route $stage_dir/route.rpt
report_design_area
report_design_area > $stage_dir/area.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/hold_paths.rpt
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
