# Global routing

# Route globally with capacity held back on the lower layers, which keeps detailed
# routing short. Without -allow_congestion an edge over its real track count ends the
# stage. Edges over the adjusted count alone are listed in the congestion report, and
# their number is returned.
proc route_globally {stage_dir} {
    foreach {layer share} $::env(ROUTE_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $share
    }
    file delete $stage_dir/congestion.rpt
    global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
    set crowded 0
    if {[file exists $stage_dir/congestion.rpt]} {
        set stream [open $stage_dir/congestion.rpt]
        set crowded [regexp -all -line {^violation type:} [read $stream]]
        close $stream
    }
    puts "route: $crowded gcell edges over the adjusted capacity, none over the real one"
    return $crowded
}

# Estimate power on the global routes
# The estimate is vectorless (inputs toggle in one cycle of ten), at the slow corner, and
# serves to compare layouts alone.
proc report_global_route_power {stage_dir} {
    set_power_activity -input -activity 0.1
    report_power -corner slow > $stage_dir/global_route_power.rpt
    set stream [open $stage_dir/global_route_power.rpt]
    set text [read $stream]
    close $stream
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
        error "route: no total in the power report"
    }
    set report [open $stage_dir/global_route.rpt a]
    puts $report [format "global_route_power_mw %.1f" [expr {1e3 * $total}]]
    close $report
    puts [format "route: global_route_power_mw %.1f" [expr {1e3 * $total}]]
}
