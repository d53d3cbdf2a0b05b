# Wires held through an ECO route

# Hold the untouched nets
# The router moves wires of nearby nets to make way, even under dont_touch. Each held net
# becomes special for the route, with a copy of its shapes as special wire, which the
# router leaves as it is, and gets its own wire back once the touched nets are routed.
# A net with wire on the two lowest metals over a new cell, or within the margin
# around it, is not held, because the new cell's pins need that room. A change that adds
# no cell names the cells whose pins it moves instead.
proc new_cell_boxes {margin {cells {}}} {
    global block start
    set grid 20000
    set boxes {}
    foreach inst [$block getInsts] {
        if {[llength $cells] ? ![dict exists $cells [$inst getName]] :
                [dict exists $start [$inst getName]] || [[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        for {set x [expr {[lindex $corners 0] / $grid}]} {$x <= [lindex $corners 2] / $grid} {incr x} {
            for {set y [expr {[lindex $corners 1] / $grid}]} {$y <= [lindex $corners 3] / $grid} {incr y} {
                dict lappend boxes $x,$y $corners
            }
        }
    }
    return $boxes
}
proc over_new_cell {boxes shape} {
    set grid 20000
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
    } else {
        set level [[$shape getTechLayer] getRoutingLevel]
    }
    if {$level > 2} {
        return 0
    }
    # Search every bin that the shape spans, since a long wire can cross a cell in its middle
    for {set x [expr {[$shape xMin] / $grid}]} {$x <= [$shape xMax] / $grid} {incr x} {
        for {set y [expr {[$shape yMin] / $grid}]} {$y <= [$shape yMax] / $grid} {incr y} {
            if {![dict exists $boxes $x,$y]} {
                continue
            }
            foreach box [dict get $boxes $x,$y] {
                lassign $box x0 y0 x1 y1
                if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                    return 1
                }
            }
        }
    }
    return 0
}
proc hold_nets {prefix touched margin {cells {}}} {
    global block
    set boxes [new_cell_boxes $margin $cells]
    set held {}
    set freed {}
    set shape [odb::new_dbShape]
    set shapes [odb::new_dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched [$net getName]]} {
            continue
        }
        set copies {}
        set free 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[over_new_cell $boxes $shape]} {
                set free 1
                break
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend copies [list $via {*}[$shape getViaXY]]
            } else {
                lappend copies [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        if {$free} {
            lappend freed [$net getName]
            continue
        }
        set copy [odb::dbSWire_create $net ROUTED]
        foreach item $copies {
            odb::dbSBox_create $copy {*}$item NONE
        }
        odb::dbWire_detach $wire
        $net setSpecial
        lappend held [list $net $wire]
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $shapes
    puts "$prefix: [llength $held] nets held, [llength $freed] nets beside [expr {[llength $cells] ? "changed" : "new"}] cells free to move"
    set stream [open $::stage_dir/freed_nets.txt w]
    puts $stream [join [lsort $freed] \n]
    close $stream
    return $held
}
proc release_nets {held} {
    foreach item $held {
        lassign $item net wire
        $net destroySWires
        $net clearSpecial
        odb::dbWire_attach $wire $net
    }
}
