# Worst setup path of each path group

# The groups are the paths that set the period (specification, section "Fast speed
# grade"): the label table read, the paths out of the table's data registers, the
# scheduler iteration, the reset release, the cell buffer read and the ports. Each is
# found by query. The slack of each is written to the report, and the path to a file of
# its own in the stage's folder; a group that finds no timed path stops the stage.

# Clock pins of the registers whose data pins a pin set feeds directly or through logic
proc group_register_clocks {pins} {
    set clocks {}
    foreach end [get_fanout -from $pins -endpoints_only -flat] {
        if {[get_property $end is_port]} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_register_clock"] {
            lappend clocks [get_full_name $pin]
        }
    }
    return [get_pins [lsort -unique $clocks]]
}

# Output pins of the instances of a master
proc group_macro_outputs {master pattern} {
    set cells [get_cells -filter "ref_name == $master"]
    if {![llength $cells]} {
        error "report_groups: no instance of $master"
    }
    return [get_pins -of_objects $cells -filter "direction == output && name =~ $pattern"]
}

proc group_functional_ports {ports} {
    set kept {}
    foreach port $ports {
        if {![regexp {^(clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$} [get_name $port]]} {
            lappend kept $port
        }
    }
    return $kept
}

# report_groups: label, folder, report file, corner
# A stage that reads the slow libraries alone, with no corners defined, passes no corner.
proc report_groups {label folder report_file {corner slow}} {
    set corner_option [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set table_out [group_macro_outputs $::env(TABLE_MACRO) A_DOUT*]
    set table_registers [group_register_clocks $table_out]
    set buffer_out [group_macro_outputs $::env(BUFFER_MACRO) B_DOUT*]
    set scheduler [get_pins -of_objects [get_cells -filter "is_sequential" u_sched.*] -filter "name == D"]
    set release [get_pins -of_objects [get_cells -filter "is_sequential" u_reset_sync.stage2*] -filter "is_register_clock"]
    set groups [list \
        table_read [list -through $table_out] \
        table_registers_out [list -from $table_registers] \
        scheduler [list -to $scheduler] \
        reset_release [list -from $release] \
        buffer_read [list -through $buffer_out] \
        ports_in [list -from [group_functional_ports [all_inputs]]] \
        ports_out [list -to [group_functional_ports [all_outputs]]]]
    set report [open $report_file a]
    puts $report [format "table_data_registers %d" [llength $table_registers]]
    foreach {name selection} $groups {
        set paths [find_timing_paths {*}$selection -path_delay max {*}$corner_option -group_path_count 1]
        if {![llength $paths]} {
            close $report
            error "$label: no timed path in group $name"
        }
        set path [lindex $paths 0]
        set line [format "group_%s_setup_slow_ns %.3f from %s to %s" $name [expr {1e9 * [$path slack]}] \
            [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
        puts $report $line
        puts "$label: $line"
        report_checks {*}$selection -path_delay max {*}$corner_option -fields {slew cap fanout} -digits 3 \
            > $folder/${label}_group_$name.rpt
    }
    close $report
}
