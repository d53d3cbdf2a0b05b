# Clock offset of the label table's data registers

# Sourced by the clock tree stage once the tree is built (see the reason there). The table,
# its clock pin and its data registers are found by query:
# - the table is the one instance of TABLE_MACRO;
# - its clock pin is its register clock pin that is no BIST clock (those are tied low);
# - its data registers are the registers whose data pins its outputs reach.

proc table_offset_clock_pin {} {
    set table [get_cells -filter "ref_name == $::env(TABLE_MACRO)"]
    if {[llength $table] != 1} {
        error "table offset: found [llength $table] label tables"
    }
    set pins {}
    foreach pin [get_pins -of_objects $table -filter "is_register_clock"] {
        if {![string match *BIST* [get_name $pin]]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] != 1} {
        error "table offset: the label table has [llength $pins] clock pins"
    }
    return [lindex $pins 0]
}

proc table_offset_registers {} {
    set table [get_cells -filter "ref_name == $::env(TABLE_MACRO)"]
    set clocks {}
    foreach end [get_fanout -from [get_pins -of_objects $table -filter "direction == output"] -endpoints_only -flat] {
        if {[get_property $end is_port]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
            lappend clocks [get_full_name $pin]
        }
    }
    if {![llength $clocks]} {
        error "table offset: the label table's outputs reach no register"
    }
    return [get_pins [lsort -unique $clocks]]
}

# Driver instance of a net, or NULL
proc table_offset_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Remove a tree buffer that a move left with no load, and its output net
proc table_offset_remove_idle {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set driver [table_offset_driver $net]
    if {$driver eq "NULL" || [lsearch -exact $::env(CLOCK_BUFFERS) [[$driver getMaster] getName]] < 0} {
        return
    }
    set input_net [[$driver findITerm A] getNet]
    puts "table offset: removed [$driver getName], left with no load"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    table_offset_remove_idle $input_net
}

# Mean late arrival of a set of pins at the slow corner, in ns
proc table_offset_arrival {pins} {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc table_offset_read_slack {} {
    set table [get_cells -filter "ref_name == $::env(TABLE_MACRO)"]
    set outputs [get_pins -of_objects $table -filter "direction == output"]
    set paths [find_timing_paths -through $outputs -path_delay max -corner slow -group_path_count 1]
    if {![llength $paths]} {
        error "table offset: no timed path through the label table's outputs"
    }
    return [expr {1e9 * [[lindex $paths 0] slack]}]
}

proc build_table_offset {stage_dir} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set table_pin [table_offset_clock_pin]
    set registers [table_offset_registers]
    set table_iterm [sta::sta_to_db_pin $table_pin]
    estimate_parasitics -placement
    set slack_before [table_offset_read_slack]
    set offset_before [expr {[table_offset_arrival $registers] - [table_offset_arrival [list $table_pin]]}]
    puts [format "table offset: %s, %d data registers, read %.3f ns, offset %.3f ns as built" \
        [get_full_name $table_pin] [llength $registers] $slack_before $offset_before]

    # Move the table's clock pin up the tree
    set net [$table_iterm getNet]
    for {set level 0} {$level < $::env(TABLE_CLOCK_LEVELS)} {incr level} {
        set driver [table_offset_driver $net]
        if {$driver eq "NULL" || [lsearch -exact $::env(CLOCK_BUFFERS) [[$driver getMaster] getName]] < 0} {
            error "table offset: the table's clock net [$net getName] is not driven by a tree buffer"
        }
        set net [[$driver findITerm A] getNet]
    }
    set common_net $net
    set old_net [$table_iterm getNet]
    $table_iterm disconnect
    $table_iterm connect $common_net
    table_offset_remove_idle $old_net

    # Hang the data registers on leaf buffers of the same net
    # Leaf buffers stand at the centre of each group of registers, sorted north to south.
    # Registers whose leaf buffer is left with no load take that buffer with them.
    set register_iterms [lmap pin $registers {sta::sta_to_db_pin $pin}]
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [[$a getInst] getLocation] 1] - [lindex [[$b getInst] getLocation] 1]}
    }}} $register_iterms]
    set sum_x 0
    set sum_y 0
    foreach iterm $sorted {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $sorted]}]
    set centre_y [expr {$sum_y / [llength $sorted]}]
    set leaf_master [[ord::get_db] findMaster $::env(TABLE_LEAF_BUFFER)]
    set delay_master [[ord::get_db] findMaster $::env(TABLE_DELAY_CELL)]
    set leaf_net $common_net
    set new_cells {}
    set group 0
    for {set first 0} {$first < [llength $sorted]} {incr first $::env(CLOCK_CLUSTER_SIZE)} {
        set members [lrange $sorted $first [expr {$first + $::env(CLOCK_CLUSTER_SIZE) - 1}]]
        set buffer [odb::dbInst_create $block $leaf_master table_offset_leaf_$group]
        set group_x 0
        set group_y 0
        foreach iterm $members {
            lassign [[$iterm getInst] getLocation] x y
            incr group_x $x
            incr group_y $y
        }
        $buffer setLocation [expr {$group_x / [llength $members]}] [expr {$group_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $leaf_net
        set out [odb::dbNet_create $block table_offset_leaf_net_$group]
        $out setSigType CLOCK
        [$buffer findITerm X] connect $out
        foreach iterm $members {
            set old_net [$iterm getNet]
            $iterm disconnect
            $iterm connect $out
            table_offset_remove_idle $old_net
        }
        lappend new_cells $buffer
        incr group
    }

    # Check the fanout of the common net
    set loads 0
    foreach iterm [$common_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    set crowded [expr {$loads > $::env(CLOCK_CLUSTER_SIZE)}]

    # Add delay cells until the read meets with its margin
    # The chain runs from the common net to the leaf buffers; each new cell goes at its
    # head, where it takes the place of all those leaf buffers on the common net. A common
    # net over the fanout limit gets one delay cell whatever the read.
    set head_inputs [lmap buffer $new_cells {$buffer findITerm A}]
    set delays 0
    while 1 {
        estimate_parasitics -placement
        set slack [table_offset_read_slack]
        set offset [expr {[table_offset_arrival $registers] - [table_offset_arrival [list $table_pin]]}]
        puts [format "table offset: %d delay cells, read %.3f ns, offset %.3f ns" $delays $slack $offset]
        if {$slack >= $::env(TABLE_READ_MARGIN) && !$crowded} {
            break
        }
        if {$delays >= $::env(TABLE_DELAY_MAX)} {
            error "table offset: the read misses after $delays delay cells"
        }
        set cell [odb::dbInst_create $block $delay_master table_offset_delay_$delays]
        $cell setLocation $centre_x $centre_y
        $cell setPlacementStatus PLACED
        set head_net [odb::dbNet_create $block table_offset_delay_net_$delays]
        $head_net setSigType CLOCK
        foreach input $head_inputs {
            $input disconnect
            $input connect $head_net
        }
        [$cell findITerm A] connect $common_net
        [$cell findITerm X] connect $head_net
        set head_inputs [list [$cell findITerm A]]
        set crowded 0
        lappend new_cells $cell
        incr delays
    }
    foreach cell $new_cells {
        set_dont_touch [get_cells [$cell getName]]
    }
    set report [open $stage_dir/table_offset.rpt w]
    foreach line [list \
            [format "table_clock_levels_up %d" $::env(TABLE_CLOCK_LEVELS)] \
            [format "table_common_net %s" [$common_net getName]] \
            [format "table_data_registers %d" [llength $registers]] \
            [format "table_delay_cells %d %s" $delays $::env(TABLE_DELAY_CELL)] \
            [format "table_leaf_buffers %d %s" $group $::env(TABLE_LEAF_BUFFER)] \
            [format "table_common_net_loads %d" $loads] \
            [format "table_read_before_ns %.3f" $slack_before] \
            [format "table_offset_before_ns %.3f" $offset_before] \
            [format "table_read_placed_ns %.3f" $slack] \
            [format "table_offset_placed_ns %.3f" $offset]] {
        puts $report $line
        puts "table offset: $line"
    }
    close $report
}

# report_table_offset: label, report file
# The offset is the mean late arrival at the data registers' clock pins less the late
# arrival at the table's clock pin, at the slow corner; any layout has one, built or not.
proc report_table_offset {label report_file} {
    set table_pin [table_offset_clock_pin]
    set registers [table_offset_registers]
    set offset [expr {[table_offset_arrival $registers] - [table_offset_arrival [list $table_pin]]}]
    set report [open $report_file a]
    set line [format "table_offset_slow_ns %.3f" $offset]
    puts $report $line
    close $report
    puts "$label: $line"
}
