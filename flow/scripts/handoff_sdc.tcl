# Hand-off constraints

set views_dir $::env(VIEWS_DIR)
set corners {slow}
source flow/scripts/read_corners.tcl
read_db $::env(INPUT_DB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $views_dir/$::env(DESIGN)_slow.spef

# Resolve the port reference of this layout
# The constraints count port budgets from the register nearest the mean clock arrival,
# which a helper of the sign-off tools finds. The hand-off copy names that register's
# clock pin instead, so it reads without the helper.
if {[llength $outside] != 4 || [lindex $outside 2] ne "-reference_pin"} {
    error "handoff_sdc: no reference pin in '$outside'"
}
set reference [get_full_name [lindex $outside 3]]
puts "handoff_sdc: $::env(MODE_SDC): period $period ns, port budgets from $reference"

# Write the copy
# The period and the reference pin are written as values, the clock is propagated, as
# the layout has its tree, and every other line is kept.
set stream [open $::env(MODE_SDC)]
set text [read $stream]
close $stream
set replaced 0
regsub {# Release 1.0 runs at 10 ns\.[^\n]*\n#[^\n]*\n} $text {} text
regsub {# The fast speed grade sets UNCERTAINTY_FROM_PERIOD(?:[^\n]*\n#)*[^\n]*\n} $text {} text
if {[info exists setup_uncertainty]} {
    incr replaced [regsub {set setup_uncertainty [0-9.]+\nif \{\[info exists ::env\(UNCERTAINTY_FROM_PERIOD\)\][^\n]*\n[^\n]*\n\}\n} $text \
        "set setup_uncertainty $setup_uncertainty\n" text]
}
incr replaced [regsub {set period [0-9.]+\nif \{\[info exists ::env\(CLOCK_PERIOD\)\]\} \{\n    set period \$::env\(CLOCK_PERIOD\)\n\}\n} $text "set period $period\n" text]
incr replaced [regsub {set period [0-9.]+\n} $text "set period $period\n" text]
incr replaced [regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n    set_propagated_clock \[all_clocks\]\n\}\n} $text \
    "set_propagated_clock \[all_clocks\]\n" text]
incr replaced [regsub {source \S+/sdc\.tcl\nset outside \[at_mean_arrival clk\]\n} $text \
    "set outside \[list -clock clk -reference_pin \[get_pins {$reference}\]\]\n" text]
set expected [expr {[info exists setup_uncertainty] ? 4 : 3}]
if {$replaced < $expected || [regexp {source |at_mean_arrival|::env|::clock_tree_built} $text]} {
    error "handoff_sdc: $::env(MODE_SDC) does not have the expected period, clock and port reference lines"
}
set output $views_dir/[file tail $::env(MODE_SDC)]
set stream [open $output w]
puts -nonewline $stream "# Written by the views stage from $::env(MODE_SDC) for this layout\n\n$text"
close $stream
puts "handoff_sdc: $output"
