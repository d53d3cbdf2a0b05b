# Final database

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
source flow/scripts/read_corners.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set block [ord::get_db_block]

# Check the routed design
global_connect
check_placement -verbose
set grid_check_options {}
source flow/scripts/check_supplies.tcl

# Count the cells
set counts {}
set area 0.0
set micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        dict incr counts fill
        continue
    }
    if {[$master isBlock]} {
        dict incr counts macros
    }
    dict incr counts instances
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set report [open $stage_dir/final.rpt w]
dict for {name count} $counts {
    puts $report "$name $count"
}
puts $report [format "area_um2 %.0f" $area]
close $report
puts "final: counts $counts, area [format %.0f $area] um2 without fill"

# Write the hand-off database
write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v
