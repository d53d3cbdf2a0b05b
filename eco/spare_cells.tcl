# Spare cell clusters

# Cluster contents, in drive 2 where the kit has it
# Every input is tied low, so every output is constant and left open.
set spare_masters {
    sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2
    sg13g2_nor2_2 sg13g2_a21oi_2 sg13g2_o21ai_1 sg13g2_mux2_2 sg13g2_xor2_1
}
set spare_tie_master sg13g2_tielo
set spare_tie_fanout 8

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# Grid points over the core
# The points stand at the centres of square tiles of the pitch, so that the Manhattan
# distance from any place to its nearest point is at most the pitch.
proc spare_grid {core pitch} {
    lassign $core x0 y0 x1 y1
    set points {}
    for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {incr x $pitch} {
        for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {incr y $pitch} {
            lappend points [list $x $y]
        }
    }
    return $points
}

proc inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc inside_any {point boxes} {
    foreach box $boxes {
        if {[inside $point $box]} {
            return 1
        }
    }
    return 0
}

# Move a point off the macros
# A point on a macro, or within the margin around it, goes to the nearest of the four
# places straight beyond the margin that lie in the core and off every macro.
proc off_macros {point core boxes} {
    lassign $point x y
    lassign $core cx0 cy0 cx1 cy1
    foreach box $boxes {
        if {![inside $point $box]} {
            continue
        }
        lassign $box x0 y0 x1 y1
        set best ""
        foreach candidate [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
                [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
            lassign $candidate px py
            if {$px <= $cx0 || $px >= $cx1 || $py <= $cy0 || $py >= $cy1 || [inside_any $candidate $boxes]} {
                continue
            }
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $candidate]
            }
        }
        if {$best eq ""} {
            return ""
        }
        return [lindex $best 1]
    }
    return $point
}

# Find the cells that a cluster serves
# Standard cells are binned by the pitch, so that the nearest cells of a point are found
# in its own bin and the eight around it.
proc cell_bins {block pitch} {
    set bins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bins [expr {$x / $pitch}],[expr {$y / $pitch}] [list $x $y]
    }
    return $bins
}

proc has_cell_within {bins pitch point reach} {
    lassign $point x y
    set column [expr {$x / $pitch}]
    set row [expr {$y / $pitch}]
    for {set i -1} {$i <= 1} {incr i} {
        for {set j -1} {$j <= 1} {incr j} {
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {![dict exists $bins $key]} {
                continue
            }
            foreach place [dict get $bins $key] {
                lassign $place cx cy
                if {abs($cx - $x) + abs($cy - $y) <= $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Channel ends between the cell buffer SRAM pairs
# Two macros of the column that face each other across a gap get a point at each end of
# the gap, since a grid row can miss a channel of 130 um.
proc channel_ends {block margin inset} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set ends {}
    foreach lower $macros {
        foreach upper $macros {
            lassign $lower lx0 ly0 lx1 ly1
            lassign $upper ux0 uy0 ux1 uy1
            if {$lx0 != $ux0 || $lx1 != $ux1 || $uy0 <= $ly1 || $uy0 - $ly1 < 2 * $margin} {
                continue
            }
            set between [expr {$ly1 + 1}]
            set gap_top [expr {$uy0 - 1}]
            set overlap 0
            foreach other $macros {
                lassign $other ox0 oy0 ox1 oy1
                if {$ox0 < $lx1 && $ox1 > $lx0 && $oy0 < $gap_top && $oy1 > $between} {
                    set overlap 1
                }
            }
            if {$overlap} {
                continue
            }
            set y [expr {($ly1 + $uy0) / 2}]
            lappend ends [list [expr {$lx0 + $inset}] $y] [list [expr {$lx1 - $inset}] $y]
        }
    }
    return $ends
}

proc place_spares {block pitch_um margin_um inset_um merge_um} {
    global spare_masters spare_tie_master spare_tie_fanout
    set pitch [um $pitch_um]
    set margin [um $margin_um]
    set merge [um $merge_um]
    set core_box [$block getCoreArea]
    set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]

    # Collect the macro outlines with their margin
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }

    # Choose the points
    set ends [channel_ends $block $margin [um $inset_um]]
    set grid {}
    set dropped_macro 0
    foreach point [spare_grid $core $pitch] {
        set moved [off_macros $point $core $boxes]
        if {$moved eq ""} {
            incr dropped_macro
            continue
        }
        lappend grid $moved
    }
    set bins [cell_bins $block $pitch]
    set points {}
    set dropped_empty 0
    set dropped_merged 0
    foreach point [concat $ends $grid] {
        if {![has_cell_within $bins $pitch $point $pitch]} {
            incr dropped_empty
            continue
        }
        set near 0
        foreach kept $points {
            if {abs([lindex $kept 0] - [lindex $point 0]) + abs([lindex $kept 1] - [lindex $point 1]) < $merge} {
                set near 1
                break
            }
        }
        if {$near} {
            incr dropped_merged
            continue
        }
        lappend points $point
    }
    puts "spare: [llength [spare_grid $core $pitch]] grid points and [llength $ends] channel ends,\
        $dropped_macro dropped with no free place, $dropped_empty with no cell within ${pitch_um} um,\
        $dropped_merged within ${merge_um} um of another"
    puts "spare: [llength $points] clusters of [llength $spare_masters] cells"

    # Make each cluster at its point
    set db [ord::get_db]
    set spares {}
    set cluster 0
    foreach point $points {
        set name [format spare_%03d $cluster]
        set inputs {}
        set index 0
        foreach master $spare_masters {
            set cell [odb::dbInst_create $block [$db findMaster $master] ${name}_[string map {sg13g2_ ""} $master]_$index]
            $cell setLocation {*}$point
            $cell setPlacementStatus PLACED
            lappend spares $cell
            foreach term [$cell getITerms] {
                if {[$term isInputSignal]} {
                    lappend inputs $term
                }
            }
            incr index
        }
        set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        for {set tie 0} {$tie < $ties} {incr tie} {
            set cell [odb::dbInst_create $block [$db findMaster $spare_tie_master] ${name}_tie_$tie]
            set net [odb::dbNet_create $block ${name}_low_$tie]
            [$cell findITerm L_LO] connect $net
            foreach term [lrange $inputs [expr {$tie * $spare_tie_fanout}] [expr {($tie + 1) * $spare_tie_fanout - 1}]] {
                $term connect $net
            }
            $cell setLocation {*}$point
            $cell setPlacementStatus PLACED
            lappend spares $cell
        }
        incr cluster
    }
    foreach cell $spares {
        $cell setDoNotTouch 1
    }
    return $spares
}
