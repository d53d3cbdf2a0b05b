# Metal-only change: unused grants counted as breaches

source eco/read_change.tcl
source eco/report_clear_nets.tcl
source eco/hold_nets.tcl
puts "eco3: clock period [get_property [get_clocks clk] period] ns"

# Note every cell, fill included
proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}
set start [cell_state $block]
puts "eco3: [dict size $start] cells, fill included"

# Stop if a step has added, removed, moved or resized a cell
proc check_cells {step} {
    global block start
    set now [cell_state $block]
    set changed [lmap {name state} $now {
        expr {![dict exists $start $name] || [dict get $start $name] ne $state ? $name : [continue]}
    }]
    set removed [lmap name [dict keys $start] {expr {[dict exists $now $name] ? [continue] : $name}}]
    puts "eco3: $step: [llength $changed] cells added or changed, [llength $removed] removed"
    if {[llength $changed] || [llength $removed]} {
        error "eco3: $step changed cells: [lrange [concat $changed $removed] 0 9]"
    }
}

# Apply the breach query's plan
# Each line makes a net or moves one pin to a net. A spare's input leaves its tie net,
# and the gate's valid input leaves the valid net, so those nets are touched too. A used
# spare loses the dont_touch that kept the stepping's repairs off it.
set touched {}
set changed_nets {}
set changed_cells {}
set stream [open $::env(ECO3_PLAN)]
set plan [split [string trim [read $stream]] \n]
close $stream
foreach line $plan {
    switch -- [lindex $line 0] {
        net {
            set net [odb::dbNet_create $block [lindex $line 1]]
            if {$net eq "NULL"} {
                error "eco3: net [lindex $line 1] not made"
            }
        }
        pin {
            lassign $line - inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            set net [$block findNet $net_name]
            if {$inst eq "NULL" || $net eq "NULL"} {
                error "eco3: $inst_name or $net_name not found"
            }
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
            }
            dict set changed_cells $inst_name 1
            set term [$inst findITerm $pin_name]
            set old [$term getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] $old
                $term disconnect
            }
            $term connect $net
            dict set touched $net_name $net
            if {![string match spare_*_low_* $net_name]} {
                dict set changed_nets $net_name $net
            }
        }
        default {
            error "eco3: plan line not read: $line"
        }
    }
}
puts "eco3: [llength $plan] edits, [dict size $touched] nets touched"
check_cells change

# Route the touched nets again
# Every cell stays, fill included, so the router works around the filled rows as it
# finds them. Every other net is held as it is, but for the nets with Metal1 or Metal2
# wire over a cell whose pins move, or within the margin around it: the spare cells were
# placed before the stepping's route, which ran wires over their unused pins, and with
# those held the route kept two Metal2 spacing faults through 23 iterations.
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts "eco3: [dict size $changed_cells] cells with moved pins"
set held [hold_nets eco3 $touched [expr {round($::env(ECO3_FREE_MARGIN) * $dbu)}] $changed_cells]
detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] end] \
    -output_drc $stage_dir/route_drc.rpt -verbose 1
release_nets $held

# Mend antenna and spacing faults that the route left
# Antennas get metal bridges alone, since no cell may be added.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    detailed_route -check_only -output_drc $stage_dir/route_check.rpt -verbose 0
    set stream [open $stage_dir/route_check.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    puts "eco3: mend round $round: $antennas antenna violations, $markers router violations"
    if {!$antennas && !$markers} {
        break
    }
    if {$antennas} {
        repair_antennas $::env(ANTENNA_DIODE) -jumper_only
    }
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] end] \
        -output_drc $stage_dir/route_drc.rpt -verbose 1
}
check_cells routing

# Check the database, and write it with the touched nets
set eco_prefix eco3
source eco/check_change.tcl

# Time the extracted wires
# The timer needs wires at both corners before the first corner's SPEF is read, and the
# change has estimated none.
estimate_parasitics -placement
extract_corners $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $stage_dir
report_corners eco3 $stage_dir

# Report the changed nets
# Capacitance is the net's own at each corner, slew the worst at its pins and slack the
# worst path through it.
set report [open $stage_dir/changed_nets.rpt w]
puts $report [format "%-34s %7s %7s %7s %7s %8s %8s %8s" net cap_slow cap_fast slew_max slew_min \
    setup_slow hold_slow hold_fast]
set worst {}
dict for {name net} $changed_nets {
    set slew_max 0
    set slew_min 0
    foreach pin [get_pins -of_objects [get_nets $name]] {
        set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
        set slew_min [expr {max($slew_min, [get_property $pin slew_min])}]
    }
    set figures [list [total_capacitance $net slow] [total_capacitance $net fast] $slew_max $slew_min \
        [path_slack $net slow max] [path_slack $net slow min] [path_slack $net fast min]]
    puts $report [format "%-34s %7.4f %7.4f %7.3f %7.3f %8.3f %8.3f %8.3f" $name {*}$figures]
    foreach key {cap_slow cap_fast slew_max slew_min setup_slow hold_slow hold_fast} value $figures {
        set larger [expr {[string match cap* $key] || [string match slew* $key]}]
        if {![dict exists $worst $key] || ($larger ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
            dict set worst $key $value
        }
    }
}
close $report
dict for {key value} $worst {
    puts "eco3: changed_nets_$key $value"
}
