# Reset path report

# Report the reset paths
# The wire from rst_n to the synchronizer is held by its maximum delay and has no hold
# check, and the release from the second stage is an ordinary clk path to every reset
# pin. Setup is read at the slow corner and hold at the fast one, and each figure goes to
# the report stream.
proc report_reset {report folder} {
    set checks [list \
        reset_pin setup max slow [get_ports rst_n] \
        reset_release setup max slow [get_cells u_reset_sync.stage2*] \
        reset_release hold min fast [get_cells u_reset_sync.stage2*]]
    foreach {name kind side corner from} $checks {
        set file $folder/${name}_$kind.rpt
        report_checks -path_delay $side -corner $corner -from $from -digits 3 > $file
        set stream [open $file]
        set text [read $stream]
        close $stream
        if {![regexp {([-\d.]+)\s+slack} $text -> slack]} {
            error "reset: no slack in $file"
        }
        puts $report "${name}_${kind}_slack_ns $slack"
        puts "reset: ${name}_${kind}_slack_ns $slack"
    }
}
