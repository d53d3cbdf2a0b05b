# Clock tree

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
source flow/scripts/read_corners.tcl
source flow/scripts/repair_hold.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_TRUNK_LAYERS)
set block [ord::get_db_block]
source flow/scripts/cell_log.tcl
log_cells start

# Split the sinks
# Registers west of the column edge hang on the early branch. The other registers, the
# macros and every clock gate hang on the end of the trunk.
set micron [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set west_edge [expr {[[$block getCoreArea] xMin] + $::env(CLOCK_WEST_COLUMN) * $micron}]
set west_sinks {}
set centre_sinks {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getBBox] xMax] < $west_edge && [[$inst getMaster] getName] ne $::env(CLOCK_GATE)} {
        lappend west_sinks $iterm
    } else {
        lappend centre_sinks $iterm
    }
}
puts "cts: [llength $west_sinks] sinks on the west branch, [llength $centre_sinks] at the end of the trunk"

# Lay a chain of trunk buffers
# The buffers stand evenly on the straight line to the end point, at most one step
# apart, and the last one drives a new net, which is returned.
set trunk_buffers {}
proc lay_chain {input_net name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)]
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    set count [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]
    set net $input_net
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $master ${name}_$i]
        lappend ::trunk_buffers $buffer
        set share [expr {double($i + 1) / $count}]
        $buffer setLocation [expr {int($x0 + ($x1 - $x0) * $share)}] [expr {int($y0 + ($y1 - $y0) * $share)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$i]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
    }
    return $net
}

# Build the trunk and the west branch
# A root buffer stands beside the pin. The trunk runs from it to the centre of the die,
# and the branch to the middle of the west column.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {[$pin_box yMax] + 10 * $micron}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_ROOT_BUFFER)] clock_root]
lappend trunk_buffers $root
$root setLocation $pin_x $pin_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $clock_net
set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
[$root findITerm X] connect $root_net
set centre_net [lay_chain $root_net clock_trunk $pin_x $pin_y $centre_x $centre_y]
set west_x [expr {([[$block getCoreArea] xMin] + $west_edge) / 2}]
set west_net [lay_chain $root_net clock_west $pin_x $pin_y $west_x $centre_y]
foreach iterm $centre_sinks {
    $iterm disconnect
    $iterm connect $centre_net
}
foreach iterm $west_sinks {
    $iterm disconnect
    $iterm connect $west_net
}

# Hold the trunk in place
# The tree builder and the repairs move and resize buffers put in by hand, so once
# legal the trunk buffers are fixed and kept as they are.
detailed_placement
foreach buffer $trunk_buffers {
    $buffer setPlacementStatus FIRM
    set_dont_touch [get_cells [$buffer getName]]
    lassign [$buffer getLocation] x y
    puts [format "cts: %s at %.1f %.1f um" [$buffer getName] [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
}

# Build the tree below the trunk
# The cells' fanout limit of 8 binds clock nets too, so no cluster may hold more sinks.
# The tree builder keeps the trunk and balances the branch against it.
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
    -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -max_skew $::env(CLOCK_MAX_SKEW) \
    -apply_ndr none
log_cells clock_tree

# Clock the label table ahead of its data registers
# At 8.0 ns the table's own clock to output (7.70 ns at the slow corner with the late
# derate) leaves no room for the wire and the setup of the registers that take its read
# data, and no stage can be added, since those registers are edge 3 of the 8-cycle bound
# (specification, section "Fast speed grade"). The table's clock pin therefore moves up
# the tree by TABLE_CLOCK_LEVELS buffers, to the early end, and its data registers move
# to a delayed leaf that hangs on the same net: delay cells, then leaf buffers of at most
# CLOCK_CLUSTER_SIZE registers. Only those cells and their short wires are uncommon to
# the two ends, so little of the offset is lost to the derate. Delay cells are added one
# at a time until the read meets with TABLE_READ_MARGIN at the slow corner, so the
# offset is the smallest that closes it. The new cells are kept from later repairs.
# A layout whose TABLE_CLOCK_LEVELS is 0 keeps the tree as built.
source flow/scripts/table_offset.tcl
if {$::env(TABLE_CLOCK_LEVELS) > 0} {
    build_table_offset $stage_dir
    log_cells table_offset
}

# Report the branch against the trunk
estimate_parasitics -placement
set is_west [dict create]
foreach iterm $west_sinks {
    dict set is_west [[$iterm getInst] getName] 1
}
set west_arrivals {}
set centre_arrivals {}
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $is_west [get_name [$pin instance]]]} {
        lappend west_arrivals $arrival
    } else {
        lappend centre_arrivals $arrival
    }
}
set west_mean [expr {[tcl::mathop::+ {*}$west_arrivals] / [llength $west_arrivals]}]
set centre_mean [expr {[tcl::mathop::+ {*}$centre_arrivals] / [llength $centre_arrivals]}]
puts [format "cts: mean arrival %.3f ns on the west branch, %.3f ns behind the trunk" $west_mean $centre_mean]

# Rule the trunk
# Clock nets that feed only buffers get double width and spacing, and the upper layers
# through set_routing_layers -clock. These are the trunk, the branch and the upper levels
# of the tree. The rule must name every layer, so the others keep their own width and
# spacing.
set tech [[ord::get_db] getTech]
lassign [lmap name [split $::env(CLOCK_TRUNK_LAYERS) -] {[$tech findLayer $name] getRoutingLevel}] lowest highest
set rule {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING"} {
        lappend rule [$layer getName] [expr {$level >= $lowest && $level <= $highest ? "*2" : "*1"}]
    }
}
create_ndr -name clock_trunk -width $rule -spacing $rule
set tree_buffer [join $::env(CLOCK_BUFFERS) |]
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![regexp "^($tree_buffer)\$" [[[$iterm getInst] getMaster] getName]]} {
            incr others
        }
    }
    if {$loads && !$others} {
        lappend trunk_nets [$net getName]
    }
}
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
puts "cts: [llength $trunk_nets] trunk nets under the rule clock_trunk"

# Read the constraints again
# The port delays count from the mean arrival at the registers, which the tree has just
# set.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

# Find the port registers
set port_clock_pins {}
foreach pin [get_fanout -from [get_ports {ig*_data ig*_valid ig*_eop ig*_req eg*_ready}] -endpoints_only] {
    lappend port_clock_pins {*}[get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock"]
}
foreach pin [get_fanin -to [get_ports {ig*_gnt ig*_gnt_out ig*_gnt_rt eg*_data eg*_valid eg*_first eg*_eop}] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
        lappend port_clock_pins $pin
    }
}
set port_clock_pins [get_pins [lsort -unique [lmap pin $port_clock_pins {get_full_name $pin}]]]
puts "cts: [llength $port_clock_pins] port registers"

# Report the port registers' spread
# Each arrival is the latest or earliest over both corners.
proc report_port_registers {label} {
    global stage_dir port_clock_pins
    set report [open $stage_dir/${label}_ports.rpt w]
    foreach side {max min} {
        set arrivals [lmap pin $port_clock_pins {get_property $pin arrival_${side}_rise}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
        set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
        set line [format "port_registers_%s_ns mean %.3f early %.3f late %.3f" $side $mean $early $late]
        puts "$label: $line"
        puts $report $line
    }
    close $report
}
source flow/scripts/report_corners.tcl
report_corners tree $stage_dir
report_port_registers tree

# Repair setup, then hold
repair_design
log_cells repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
log_cells repair_setup
repair_hold_with_sram_margin
log_cells repair_hold

# Legalize and check
detailed_placement
check_placement -verbose
global_connect
set grid_check_options {}
source flow/scripts/check_supplies.tcl
estimate_parasitics -placement
report_corners cts $stage_dir
report_port_registers cts
source flow/scripts/report_groups.tcl
report_groups cts $stage_dir $stage_dir/cts.rpt
report_table_offset cts $stage_dir/cts.rpt

# Write the reports
report_design_area
report_design_area > $stage_dir/area.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $stage_dir/hold_paths.rpt
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_cts -out_file $stage_dir/tree.rpt

# Write the checkpoint
write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
