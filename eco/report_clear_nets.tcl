# Clear nets: slew, capacitance and slack

# Report each clear net from the decode to the buffers and gates it drives, with the
# buffers' own nets counted in. Capacitance is the largest net of the tree at each corner,
# slew the worst at any of its pins, and slack the worst path through its root.
proc clear_tree {net} {
    set nets [list $net]
    set index 0
    while {$index < [llength $nets]} {
        set current [lindex $nets $index]
        incr index
        foreach term [$current getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![[$inst getMaster] isCoreAutoPlaceable]} {
                continue
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}

proc report_text {command} {
    set file [file join $::stage_dir clear_nets.tmp]
    {*}$command > $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    file delete $file
    return $text
}

proc total_capacitance {net corner} {
    set text [report_text [list report_net -corner $corner -digits 4 [$net getName]]]
    if {![regexp {Total capacitance: ([\d.]+)-([\d.]+)} $text -> low high]} {
        error "clear nets: no capacitance for [$net getName]"
    }
    return $high
}

proc path_slack {net corner side} {
    set text [report_text [list report_checks -through [get_nets [$net getName]] -path_delay $side -corner $corner \
        -format end -digits 3]]
    if {![regexp {([-\d.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "clear nets: no $side path through [$net getName] at $corner"
    }
    return $slack
}

proc report_clear_nets {label folder clear} {
    set report [open $folder/clear_nets_$label.rpt w]
    puts $report [format "%-22s %-20s %5s %7s %7s %7s %7s %8s %8s %8s" counter net buffers \
        cap_slow cap_fast slew_max slew_min setup_slow hold_slow hold_fast]
    set worst {}
    foreach {counter net} $clear {
        set tree [clear_tree $net]
        set slew_max 0
        set slew_min 0
        foreach member $tree {
            foreach pin [get_pins -of_objects [get_nets [$member getName]]] {
                set slew_max [expr {max($slew_max, [get_property $pin slew_max])}]
                set slew_min [expr {max($slew_min, [get_property $pin slew_min])}]
            }
        }
        set cap_slow [tcl::mathfunc::max {*}[lmap member $tree {total_capacitance $member slow}]]
        set cap_fast [tcl::mathfunc::max {*}[lmap member $tree {total_capacitance $member fast}]]
        set setup_slow [path_slack $net slow max]
        set hold_slow [path_slack $net slow min]
        set hold_fast [path_slack $net fast min]
        puts $report [format "%-22s %-20s %5d %7.4f %7.4f %7.3f %7.3f %8.3f %8.3f %8.3f" $counter [$net getName] \
            [expr {[llength $tree] - 1}] $cap_slow $cap_fast $slew_max $slew_min $setup_slow $hold_slow $hold_fast]
        foreach key {cap_slow cap_fast slew_max slew_min} value [list $cap_slow $cap_fast $slew_max $slew_min] {
            if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                dict set worst $key $value
            }
        }
        foreach key {setup_slow hold_slow hold_fast} value [list $setup_slow $hold_slow $hold_fast] {
            if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
                dict set worst $key $value
            }
        }
    }
    close $report
    dict for {key value} $worst {
        puts "$label: clear_nets_${key} $value"
    }
    return $worst
}
