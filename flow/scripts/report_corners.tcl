# Timing by corner

# Print latency, skew and slack at each corner, and write the figures to a report.
# The latency is read from the rising edge, as the timer prints it.
proc report_corners {label folder} {
    set report [open $folder/$label.rpt w]
    foreach name {slow fast} {
        set corner [sta::find_corner $name]
        set latency_file $folder/${label}_latency_$name.rpt
        report_clock_latency -corner $name -digits 3 > $latency_file
        set stream [open $latency_file]
        set text [read $stream]
        close $stream
        puts "$label: corner $name\n$text"
        if {![regexp {rise -> rise.*?([-\d.]+)\s+([-\d.]+) latency\s+([-\d.]+) skew} $text -> early late skew]} {
            error "$label: no clock latency at corner $name"
        }
        set lines [list [format "latency_%s_ns %.3f %.3f" $name $early $late] [format "skew_%s_ns %.3f" $name $skew]]
        foreach side {max min} kind {setup hold} {
            lappend lines [format "%s_%s_wns_ns %.3f" $kind $name [expr {1e9 * [sta::worst_slack_scene $corner $side]}]]
            lappend lines [format "%s_%s_tns_ns %.3f" $kind $name [expr {1e9 * [sta::total_negative_slack_scene_cmd $corner $side]}]]
        }
        foreach line $lines {
            puts $report $line
            puts "$label: $line"
        }
    }
    close $report
}
