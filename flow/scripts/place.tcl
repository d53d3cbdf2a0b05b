# Placement

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
source flow/scripts/read_libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS)
set block [ord::get_db_block]
source flow/scripts/cell_log.tcl
log_cells start

# Check the constraints
check_setup -verbose

# Stand the reset synchronizer beside its pin
# Only the wire from rst_n to the first stage is bounded by a maximum delay. With both
# stages fixed in the first row next to the pin, that wire stays short, and the
# released reset reaches every reset flip-flop as an ordinary clk path.
set pin_box [[$block findBTerm rst_n] getBBox]
set first_row {}
foreach row [$block getRows] {
    if {$first_row eq {} || [lindex [$row getOrigin] 1] < [lindex [$first_row getOrigin] 1]} {
        set first_row $row
    }
}
lassign [$first_row getOrigin] row_x row_y
set site_width [[$first_row getSite] getWidth]
set x [expr {$row_x + (([$pin_box xMin] - $row_x) / $site_width) * $site_width}]
foreach name {u_reset_sync.stage1$_DFF_PN0_ u_reset_sync.stage2$_DFF_PN0_} {
    set inst [$block findInst $name]
    $inst setOrient [$first_row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set micron [$block getDbUnitsPerMicron]
    puts [format "place: %s at %.2f %.2f um" $name [expr {double($x) / $micron}] [expr {double($row_y) / $micron}]]
    set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
}

# Keep the scheduler together
# With SCHEDULER_GROUP_UTILIZATION above 0, the scheduler's registers and the logic in
# their fan-in are held in one region, sized so that these cells fill that share of it:
# a square north of the label table, against the table's east end, where the crossbar
# column begins (specification, section "Fast speed grade"). 0 leaves them free.
if {$::env(SCHEDULER_GROUP_UTILIZATION) > 0} {
    set scheduler_registers [get_cells -filter "is_sequential" u_sched.*]
    set scheduler_ends [get_pins -of_objects $scheduler_registers -filter "direction == input"]
    set members {}
    foreach cell [get_fanin -to $scheduler_ends -only_cells -flat] {
        set name [get_full_name $cell]
        if {[get_property $cell is_sequential] && ![string match u_sched.* $name]} {
            continue
        }
        if {[get_property [get_property $cell liberty_cell] is_memory] ne "" &&
            [get_property [get_property $cell liberty_cell] is_memory]} {
            continue
        }
        dict set members $name 1
    }
    set area 0.0
    set group_insts {}
    foreach name [dict keys $members] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        lappend group_insts $inst
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    set micron [$block getDbUnitsPerMicron]
    set side [expr {int(sqrt($area / $::env(SCHEDULER_GROUP_UTILIZATION)))}]
    set table_box [[$block findInst [get_full_name [get_cells -filter "ref_name == $::env(TABLE_MACRO)"]]] getBBox]
    set halo [expr {int($::env(TABLE_HALO) * $micron)}]
    set x1 [$table_box xMax]
    set x0 [expr {$x1 - $side}]
    set y0 [expr {[$table_box yMax] + $halo}]
    set y1 [expr {$y0 + $side}]
    set region [odb::dbRegion_create $block scheduler]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region scheduler]
    foreach inst $group_insts {
        $group addInst $inst
    }
    puts [format "place: scheduler group of %d cells, %.0f um2, in %.1f %.1f %.1f %.1f um" [llength $group_insts] \
        [expr {$area / $micron / $micron}] [expr {double($x0) / $micron}] [expr {double($y0) / $micron}] \
        [expr {double($x1) / $micron}] [expr {double($y1) / $micron}]]
}

# Place globally
# Timing-driven placement buffers and sizes at its overflows of 0.3 and 0.18 and keeps
# what it puts in below the set overflow; at 0 the repairs after placement do all of it.
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
    -keep_resize_below_overflow $::env(PLACE_KEEP_RESIZE)
log_cells global_placement

# Stitch the scan chains by location
set scan_chain_file $stage_dir/scan_chains.tsv
source flow/scripts/scan_stitch.tcl
log_cells scan_stitch

# Buffer the ports
# buffer_ports passes over inputs under case analysis, so test_mode gets its buffer here.
buffer_ports
set test_mode [[$block findBTerm test_mode] getNet]
insert_buffer -buffer_cell sg13g2_buf_4 -net [$test_mode getName] -buffer_name test_mode_buffer -net_name test_mode_buffered
log_cells port_buffers

# Repair slew, load and setup
estimate_parasitics -placement
repair_design
log_cells repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
log_cells repair_setup

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
set grid_check_options {}
source flow/scripts/check_supplies.tcl
estimate_parasitics -placement

# Write the reports
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[string match sg13g2_sdf* [$master getName]]} {
        dict incr counts scan_flops
    }
    dict incr counts instances
}
set report [open $stage_dir/place.rpt w]
dict for {name count} $counts {
    puts $report "$name $count"
}
puts $report "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $report "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
close $report
source flow/scripts/report_groups.tcl
report_groups place $stage_dir $stage_dir/place.rpt {}
report_design_area
report_design_area > $stage_dir/area.rpt
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay max -fields {fanout} -digits 3
puts "place: counts $counts"

# Write the checkpoint
write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
