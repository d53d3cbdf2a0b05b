# Cell log

# Record the instances that each step adds
# Each stage writes cells.tsv (step, instance, master) beside its database, for the
# layout's cell accounting. The first call of a stage only takes note of what is there.
proc log_cells {step} {
    global cell_log_names
    set block [ord::get_db_block]
    set first [expr {![info exists cell_log_names]}]
    set log [open $::env(STAGE_DIR)/cells.tsv [expr {$first ? "w" : "a"}]]
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists cell_log_names($name)]} continue
        set cell_log_names($name) 1
        if {$first} continue
        puts $log "$step\t$name\t[[$inst getMaster] getName]"
        incr added
    }
    close $log
    if {!$first} {
        puts "cells: $step added $added, [llength [$block getInsts]] instances"
    }
}
