# Trial global route

# An outline trial ends at global routing. The stage routes the clock tree's database as
# the routing stage does, writes the global routes' segments for the usage map, and
# reports overflow, slack at both corners, the tree's latency and skew, the label table
# read path and the power estimate. Nothing is repaired and nothing is written back.
set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
source flow/scripts/read_corners.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
source flow/scripts/report_corners.tcl
source flow/scripts/global_route.tcl
source flow/scripts/report_table_read.tcl

# Route globally and keep the segments
set crowded [route_globally $stage_dir]
write_global_route_segments $stage_dir/segments.txt

# Time and estimate on the global routes
estimate_parasitics -global_routing
report_corners global_route $stage_dir
report_global_route_power $stage_dir
report_table_read global_route $stage_dir $stage_dir/global_route.rpt
source flow/scripts/report_groups.tcl
source flow/scripts/table_offset.tcl
report_groups global_route $stage_dir $stage_dir/global_route.rpt
report_table_offset global_route $stage_dir/global_route.rpt
set report [open $stage_dir/global_route.rpt a]
puts $report "adjusted_overflow_edges $crowded"
close $report
report_checks -path_delay max -group_path_count 5 -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $stage_dir/hold_paths.rpt
