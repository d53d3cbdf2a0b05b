# Timing ECO round

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
source flow/scripts/read_corners.tcl
source flow/scripts/repair_hold.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source flow/scripts/report_corners.tcl
source flow/scripts/extract_corners.tcl
set block [ord::get_db_block]
puts "eco: clock period [get_property [get_clocks clk] period] ns"

# Time the input database's extracted wires
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}
report_corners start $stage_dir

# Note every cell of the input database, fill aside
source eco/cell_places.tcl
set start [cell_places $block]

# Repair only when a path misses, or for setup comes within the setup margin
set setup_wns [expr {1e9 * [sta::worst_slack_scene [sta::find_corner slow] max]}]
set hold_wns [expr {1e9 * min([sta::worst_slack_scene [sta::find_corner slow] min], \
    [sta::worst_slack_scene [sta::find_corner fast] min])}]
puts [format "eco: setup %.3f ns at slow, hold %.3f ns" $setup_wns $hold_wns]
if {$setup_wns < $::env(SETUP_MARGIN) || $hold_wns < 0} {
    # The clock tree stays as it is: every cell that drives a clock net is locked through
    # the repairs and the legalization, which otherwise shift a clock buffer beside a new
    # hold buffer.
    set clock_cells {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                dict set clock_cells [$inst getName] $inst
            }
        }
    }
    puts "eco: [dict size $clock_cells] clock tree cells locked"
    remove_fillers
    global_route -start_incremental
    if {$setup_wns < $::env(SETUP_MARGIN)} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    }
    if {$hold_wns < 0} {
        repair_hold_with_sram_margin
    }

    # Legalize with the unchanged cells locked, so that only new and resized cells move
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst [concat $locked [dict values $clock_cells]] {
        $inst setPlacementStatus PLACED
    }

    # Route again every net that touches a new, resized or moved cell
    set now [cell_places $block]
    set touched {}
    dict for {name place} $now {
        if {![dict exists $start $name] || [dict get $start $name] ne $place} {
            foreach term [[$block findInst $name] getITerms] {
                set net [$term getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal1 -top_routing_layer [lindex [split $::env(ROUTING_LAYERS) -] end] \
        -output_drc $stage_dir/route_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
}

# Count the changed cells against the input database
# The stepping with cleared counters counts its change and this round together against
# the ECO revision in make eco2-count.
set now [cell_places $block]
set added 0
set resized 0
set moved 0
dict for {name place} $now {
    if {![dict exists $start $name]} {
        incr added
    } elseif {[lindex [dict get $start $name] 0] ne [lindex $place 0]} {
        incr resized
    } elseif {[dict get $start $name] ne $place} {
        incr moved
    }
}
set removed [llength [lmap name [dict keys $start] {expr {[dict exists $now $name] ? [continue] : $name}}]]
set changed [expr {$added + $resized + $moved + $removed}]
set share [expr {100.0 * $changed / [dict size $start]}]
set report [open $stage_dir/eco.rpt w]
foreach {key value} [list base_cells [dict size $start] added $added resized $resized moved $moved \
        removed $removed changed $changed] {
    puts $report "$key $value"
}
puts $report [format "changed_pct %.2f" $share]
close $report
puts [format "eco: %d of %d cells changed (%.2f%%): %d added, %d resized, %d moved, %d removed" \
    $changed [dict size $start] $share $added $resized $moved $removed]
if {$share > $::env(ECO_MAX_CHANGED_PCT)} {
    error "eco: [format %.2f $share]% of the cells changed, over $::env(ECO_MAX_CHANGED_PCT)%"
}

# Check the database of the round
check_placement -verbose
set grid_check_options {}
source flow/scripts/check_supplies.tcl
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: antenna violations $antennas"

# Write the ECO database
write_db $stage_dir/$::env(DESIGN).odb
write_def $stage_dir/$::env(DESIGN).def
write_verilog $stage_dir/$::env(DESIGN).v

# Time the round's wires
# Unchanged wiring keeps the input database's parasitics, which are copied beside the
# database for the clock report.
if {$changed > 0} {
    extract_corners $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules $stage_dir
} else {
    foreach corner {slow fast} {
        file copy -force $::env(SPEF_DIR)/$corner.spef $stage_dir/$corner.spef
    }
}
report_corners eco $stage_dir
