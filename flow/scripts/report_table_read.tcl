# Label table read path

# Setup slack at the slow corner of the worst path through the label table's read data,
# the worst path of both revisions of release 1.0. The path is written to the stage's
# folder and its slack appended to the report.
proc report_table_read {label stage_dir report_file} {
    set table [get_cells -filter "ref_name == $::env(TABLE_MACRO)"]
    if {[llength $table] != 1} {
        error "$label: found [llength $table] label tables"
    }
    set outputs [get_pins -of_objects $table -filter "direction == output"]
    set ends [find_timing_paths -through $outputs -path_delay max -corner slow -group_path_count 1]
    if {![llength $ends]} {
        error "$label: no timed path through the label table's outputs"
    }
    set slack [[lindex $ends 0] slack]
    report_checks -through $outputs -path_delay max -corner slow -digits 3 > $stage_dir/${label}_table_read.rpt
    set report [open $report_file a]
    puts $report [format "table_read_setup_slow_ns %.3f" [expr {1e9 * $slack}]]
    close $report
    puts [format "%s: table_read_setup_slow_ns %.3f" $label [expr {1e9 * $slack}]]
}
